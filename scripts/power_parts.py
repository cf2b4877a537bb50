#!/usr/bin/env python3
"""Breaks the top's sign-off power down by part.

Usage: power_parts.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Each folder is a sign-off run of the top (build/signoff/hiz), with report.json
and power/instances.tsv. With two folders the parts are compared side by side.
"""
import csv
import json
import sys
from collections import OrderedDict

# Stated SRAM power of the specification, added by the sign-off command on top
# of each SRAM view's own figure
STATED_MW = {"fakeram7_256x256": 8.0, "fakeregfile_64x64": 2.0}

PARTS = ["top flops", "top clock network", "top hold buffers", "top other buffers", "top logic",
         "SRAM views", "SRAM stated figures", "tiles"]


def part_of(instance, cell):
    if cell.startswith(("TAP", "DECAP", "FILL")):
        return None
    if cell == "hiz_tile":
        return "tiles"
    if cell in STATED_MW:
        return "SRAM views"
    if instance.startswith("hold"):
        return "top hold buffers"
    if instance.startswith(("clock", "clkbuf")) or cell.startswith("ICG"):
        return "top clock network"
    if cell.startswith(("SDF", "DFF", "DLL")):
        return "top flops"
    if cell.startswith(("BUF", "HB")):
        return "top other buffers"
    return "top logic"


def breakdown(folder):
    with open(folder + "/report.json") as handle:
        figures = json.load(handle)["figures"]
    parts = OrderedDict((name, [0, 0.0, 0.0]) for name in PARTS)
    stated = 0.0
    with open(folder + "/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            part = part_of(row["instance"], row["cell"])
            if part is None:
                continue
            parts[part][0] += 1
            parts[part][1] += float(row["total_w"]) * 1e3
            parts[part][2] += float(row["leakage_w"]) * 1e3
            stated += STATED_MW.get(row["cell"], 0.0)
    parts["SRAM stated figures"][1] = stated
    # The tiles' power is part of the macro figure, and is what remains of it
    # after the SRAMs' two shares.
    parts["tiles"][1] = figures["macro_power_mw"] - parts["SRAM views"][1] - stated
    top_total = sum(values[1] for name, values in parts.items() if name.startswith("top"))
    top_figure = figures["combinational_power_mw"] + figures["sequential_power_mw"] + figures["clock_power_mw"]
    if abs(top_total - top_figure) > 0.05:
        sys.exit("power_parts: the top's cells sum to %.2f mW in the table, the run reports %.2f mW"
                 % (top_total, top_figure))
    return parts, figures["power_mw"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = [breakdown(folder) for folder in sys.argv[1:]]
    header = "%-22s" % "part" + "".join("%10s %10s" % ("cells", "mW") for _ in runs)
    print(header)
    for name in PARTS:
        line = "%-22s" % name
        for parts, _ in runs:
            count, total, _leakage = parts[name]
            line += "%10s %10.2f" % (count if count else "", total)
        print(line)
    print("%-22s" % "total" + "".join("%10s %10.2f" % ("", total) for _, total in runs))


if __name__ == "__main__":
    main()
