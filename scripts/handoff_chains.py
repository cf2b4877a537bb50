import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("top_chains")
parser.add_argument("top_netlist")
parser.add_argument("tile_chains")
parser.add_argument("tile_netlist")
parser.add_argument("out")
arguments = parser.parse_args()


def fail(reason):
    sys.exit("handoff_chains: FAIL (%s)" % reason)


# CHAIN LISTS
# The stitching stage writes a header row, one row for each chain, and then
# each chain's flops on lines of their own. Only the top's list has a clock
# column.
def read_chains(path, columns_needed):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    if not lines or lines[0].split()[0] != "chain":
        fail("%s has no header row" % path)
    columns = lines[0].split()
    missing = [column for column in columns_needed if column not in columns]
    if missing:
        fail("%s has no column %s" % (path, ", ".join(missing)))
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields or re.match(r"chain \d+:", line):
            continue
        if len(fields) < len(columns) or not fields[0].isdigit():
            fail("%s line %d is not a chain row" % (path, number))
        row = dict(zip(columns, fields))
        if not row["flops"].isdigit() or row["parity"] not in ("0", "1"):
            fail("%s line %d is not a chain row" % (path, number))
        chains[int(row["chain"])] = row
    if not chains:
        fail("%s lists no chains" % path)
    return chains


# PORTS
def scan_width(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
    if not body:
        fail("%s has no module %s" % (path, module))
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(r"\b(input|output)\s+\[(\d+):0\]\s+%s\s*;" % port, body.group(1))
        if not match:
            fail("module %s in %s has no %s bus" % (module, path, port))
        widths[port] = int(match.group(2)) + 1
    return widths, body.group(1)


tile_chains = read_chains(arguments.tile_chains, ("chain", "flops", "parity"))
top_chains = read_chains(arguments.top_chains, ("chain", "clock", "flops", "parity"))
tile_ports, _ = scan_width(arguments.tile_netlist, "hiz_tile")
top_ports, top_body = scan_width(arguments.top_netlist, "hiz")

copies = sorted(int(index) for index in re.findall(r"^\s*hiz_tile\s+\\g_tile\[(\d+)\]\.u_tile\s", top_body, re.M))
if copies != list(range(len(copies))) or not copies:
    fail("the top netlist's tile copies are %s" % copies)

if sorted(tile_chains) != list(range(tile_ports["scan_in"])) or tile_ports["scan_in"] != tile_ports["scan_out"]:
    fail("the tile lists chains %s for %d scan ports" % (sorted(tile_chains), tile_ports["scan_in"]))

# The tile copies take the first chains of the top, four to a copy, and the
# top's own chains follow.
rows = []
for copy in copies:
    for chain, row in sorted(tile_chains.items()):
        rows.append((copy * len(tile_chains) + chain, "clk_core", row, "g_tile[%d].u_tile chain %d" % (copy, chain)))
for chain, row in sorted(top_chains.items()):
    rows.append((chain, row["clock"], row, "top"))
numbers = [number for number, _, _, _ in rows]
if sorted(numbers) != list(range(top_ports["scan_in"])) or top_ports["scan_in"] != top_ports["scan_out"]:
    fail("the chains come to %s for %d scan ports of the top" % (sorted(numbers), top_ports["scan_in"]))

# TABLE
with open(arguments.out, "w") as out:
    out.write("Scan chains, from %s and %s\n" % (arguments.tile_chains, arguments.top_chains))
    out.write("A chain with an odd number of flops inverts, since every scan flop shifts from its QN.\n\n")
    out.write("hiz_tile\n")
    out.write("%-6s %-9s %6s  %-9s  %-12s %s\n" % ("chain", "clock", "flops", "inverts", "scan_in", "scan_out"))
    for chain, row in sorted(tile_chains.items()):
        out.write("%-6d %-9s %6s  %-9s  %-12s %s\n" % (chain, "clk_core", row["flops"],
                  "yes" if row["parity"] == "1" else "no", "scan_in[%d]" % chain, "scan_out[%d]" % chain))
    out.write("\nhiz\n")
    out.write("%-6s %-9s %6s  %-9s  %-12s %-13s %s\n" % ("chain", "clock", "flops", "inverts", "scan_in",
              "scan_out", "runs through"))
    for number, clock, row, through in sorted(rows):
        out.write("%-6d %-9s %6s  %-9s  %-12s %-13s %s\n" % (number, clock, row["flops"],
                  "yes" if row["parity"] == "1" else "no", "scan_in[%d]" % number, "scan_out[%d]" % number, through))

print("handoff_chains: %d tile chains, %d top chains through %d tile copies and the top" %
      (len(tile_chains), len(rows), len(copies)))
