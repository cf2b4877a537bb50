import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "AFTER_LOG", "ECO_REPORT"),
                    help="the level, the Vt report of its final database and its ECO report")
arguments = parser.parse_args()

SLVT_MAX_PCT = 35.0
RVT_MIN_PCT = 30.0
KEYS = ("cells", "slvt_share_pct", "lvt_share_pct", "rvt_share_pct", "leakage_tt_uw")


def fail(reason):
    sys.exit("handoff_vt: FAIL (%s)" % reason)


# FIGURES
# Both reports carry the lines of scripts/vt_report.tcl. The ECO report gives
# the routed database before recovery first, so the first line of each key is
# taken from it.
def figures(path, level, which):
    if not os.path.isfile(path):
        fail("%s is missing, so there are no Vt figures %s recovery for %s" % (path, which, level))
    found = {"source": path}
    for line in open(path):
        database = re.match(r"Vt mix of (\S+), (\S+)$", line)
        if database and database.group(1) == level and which == "after":
            found["source"] = database.group(2)
        match = re.match(r"vt_report\s+(\S+)\s+(\w+)\s+(-?[0-9.]+)", line)
        if match and match.group(1) == level and match.group(2) in KEYS and match.group(2) not in found:
            found[match.group(2)] = float(match.group(3))
    missing = [key for key in KEYS if key not in found]
    if missing:
        fail("%s has no vt_report line for %s %s, so there are no Vt figures %s recovery" %
             (path, level, ", ".join(missing), which))
    return found


rows = []
for level, after_log, eco_report in arguments.level:
    rows.append((level, "before", figures(eco_report, level, "before")))
    rows.append((level, "after", figures(after_log, level, "after")))

# TABLE
with open(arguments.out, "w") as out:
    out.write("Vt mix and leakage at TT, before and after recovery\n")
    out.write("Targets at every level: SLVT at most %.0f%% of cells, RVT at least %.0f%%.\n\n" %
              (SLVT_MAX_PCT, RVT_MIN_PCT))
    out.write("%-9s %-7s %7s %7s %7s %7s %11s  %-7s %s\n" % ("level", "when", "cells", "SLVT", "LVT", "RVT",
              "leakage uW", "mix", "from"))
    for level, when, values in rows:
        met = values["slvt_share_pct"] <= SLVT_MAX_PCT and values["rvt_share_pct"] >= RVT_MIN_PCT
        out.write("%-9s %-7s %7d %6.1f%% %6.1f%% %6.1f%% %11.1f  %-7s %s\n" % (
            level, when, values["cells"], values["slvt_share_pct"], values["lvt_share_pct"],
            values["rvt_share_pct"], values["leakage_tt_uw"], "met" if met else "missed", values["source"]))
        print("handoff_vt: %s %s SLVT %.1f%%, RVT %.1f%%, %.1f uW at TT, mix %s" % (
            level, when, values["slvt_share_pct"], values["rvt_share_pct"], values["leakage_tt_uw"],
            "met" if met else "missed"))
    for level, after_log, eco_report in arguments.level:
        out.write("\n%s, %s as written:\n\n" % (level, eco_report))
        out.write(open(eco_report).read())
