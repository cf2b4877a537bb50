#!/usr/bin/env python3
"""Logic patch from the release's synthesized netlist to a patched one."""

import argparse
import gzip
import hashlib
import json
import re
import sys

sys.setrecursionlimit(200000)

BOUNDARY_MASTERS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE|hiz_tile$|fakeram|fakeregfile)")
CONSTANT_MASTERS = re.compile(r"^TIE(HI|LO)")
SYMMETRIC_MASTERS = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
INTERNAL_NET = re.compile(r"^_\d+_$")


# LIBRARY PINS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0]
    digits = value[1:].replace("_", "")
    bits = bin(int(digits, {"b": 2, "h": 16, "d": 10}[base]))[2:].zfill(int(width))
    return ["1'b" + bit for bit in bits[-int(width):]]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        statements = text.split(";")
        for statement in statements:
            words = list(tokens(statement + " "))
            if not words:
                continue
            head = words[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, words[1:])
            elif head == "assign":
                raise SystemExit("eco_patch: assign statements are not expected in %s" % path)
            else:
                self.instance(words, directions)

    def declare(self, kind, words):
        width = None
        if words and words[0] == ("punct", "["):
            msb = int(words[1][1])
            lsb = int(words[3][1])
            width = (msb, lsb)
            words = words[5:]
        for token_kind, value in words:
            if token_kind != "name":
                continue
            if width:
                self.widths[value] = width
            bits = self.bits_of(value)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def bits_of(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(words):
            kind, value = words[position]
            if kind == "constant":
                bits.extend(constant_bits(value))
                position += 1
            elif kind == "name":
                if position + 1 < len(words) and words[position + 1] == ("punct", "["):
                    high = int(words[position + 2][1])
                    if words[position + 3] == ("punct", ":"):
                        low = int(words[position + 4][1])
                        bits.extend(self.bits_of(value, (high, low)))
                        position += 6
                    else:
                        bits.append("%s[%d]" % (value, high))
                        position += 4
                else:
                    bits.extend(self.bits_of(value))
                    position += 1
            else:
                position += 1
        return bits

    def instance(self, words, directions):
        master = words[0][1]
        name = words[1][1]
        if master not in directions:
            raise SystemExit("eco_patch: no LEF for %s (%s)" % (master, name))
        pins = {}
        position = 2
        while position < len(words):
            if words[position] == ("punct", ".") and words[position + 1][0] == "name":
                pin = words[position + 1][1]
                depth = 0
                start = position + 2
                end = start
                while end < len(words):
                    if words[end] == ("punct", "("):
                        depth += 1
                    elif words[end] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.expression(words[start + 1:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                position = end + 1
            else:
                position += 1
        cell = {"master": master, "inputs": {}, "outputs": {}}
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                raise SystemExit("eco_patch: %s has no pin %s in its LEF" % (master, pin))
            if direction == "OUTPUT":
                cell["outputs"][pin] = net
                if net in self.driver:
                    raise SystemExit("eco_patch: %s has two drivers" % net)
                self.driver[net] = (name, pin)
            else:
                cell["inputs"][pin] = net
                self.loads.setdefault(net, []).append((name, pin))
        self.cells[name] = cell


# CELL FUNCTIONS
def read_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


# SIGNATURES
# Every net gets the values of random patterns on the registers', macros' and
# ports' outputs, named alike in both netlists. Nets with equal values are
# taken as equal; the equivalence check of the patched layout proves it.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

# A pair of nets that read at most this many sources is also compared on
# every assignment of them, since a decode of many address bits is 0 in
# almost every random pattern and would match any other such decode.
EXACT_SOURCES = 16


class Signatures:
    def __init__(self, netlist, functions, overrides=None, overrides_support=None, columns=None):
        self.netlist = netlist
        self.functions = functions
        self.overrides = overrides or {}
        self.overrides_support = overrides_support or {}
        self.memo = {}
        self.supports = {}
        self.columns = columns
        self.mask = MASK if columns is None else (1 << (1 << len(columns))) - 1

    @staticmethod
    def random(name):
        digest = b""
        counter = 0
        while len(digest) * 8 < PATTERNS:
            digest += hashlib.sha256(("%s/%d" % (name, counter)).encode()).digest()
            counter += 1
        return int.from_bytes(digest, "little") & MASK

    def source_name(self, net):
        if net.startswith("1'b"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port " + net
        cell, pin = driver
        master = self.netlist.cells[cell]["master"]
        if BOUNDARY_MASTERS.match(master) and not CONSTANT_MASTERS.match(master):
            return "pin %s/%s" % (cell, pin)
        return None

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.overrides:
            value = self.overrides[net]
            if callable(value):
                value = value(net)
        elif net.startswith("1'b"):
            value = self.mask if net == "1'b1" else 0
        else:
            name = self.source_name(net)
            if name is not None:
                value = self.random(name) if self.columns is None else self.columns[name]
            else:
                value = self.gate(net)
        self.memo[net] = value
        return value

    def support(self, net):
        """Names of the sources that the net depends on; a pattern can miss a rare condition, this can't."""
        if net in self.supports:
            return self.supports[net]
        if net in self.overrides:
            result = self.overrides_support[net]
        elif net.startswith("1'b"):
            result = frozenset()
        else:
            name = self.source_name(net)
            if name is not None:
                result = frozenset([name])
            else:
                cell, pin = self.netlist.driver[net]
                result = frozenset().union(*[self.support(value) for value in self.netlist.cells[cell]["inputs"].values()])
        self.supports[net] = result
        return result

    def same(self, net, other, other_net):
        """Equal values, and the other net reads the same sources or some of them.

        A cone that also reads a source that can't change it (the release's
        bank write enables read three bits of the replay count) stays the same
        net. Where the sources are few, every assignment of them is compared."""
        if self.value(net) != other.value(other_net):
            return False
        support = self.support(net)
        if not other.support(other_net) <= support:
            return False
        return exact_same(self, net, other, other_net, support)

    def gate(self, net):
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell]["master"]
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base.startswith("TIEHI"):
            return self.mask
        if base.startswith("TIELO"):
            return 0
        function = self.functions.get(base, {}).get(pin)
        if function is None:
            raise SystemExit("eco_patch: no function for %s/%s" % (master, pin))
        values = {name: self.value(input_net) for name, input_net in self.netlist.cells[cell]["inputs"].items()}
        return eval(function, {}, values) & self.mask


EXACT = {}
PATCHED = []


def exact_view(signatures, support):
    """The same netlist with each source of the support on its truth-table column."""
    key = (id(signatures), support)
    if key not in EXACT:
        names = sorted(support)
        size = 1 << len(names)
        columns = {}
        for index, name in enumerate(names):
            block = 1 << index
            column = 0
            for start in range(block, size, 2 * block):
                column |= ((1 << block) - 1) << start
            columns[name] = column
        view = Signatures(signatures.netlist, signatures.functions, columns=columns)
        view.source = signatures
        # A net driven again takes its patched cone's value.
        if signatures.overrides:
            patched = exact_view(PATCHED[0], support)
            view.overrides = {net: patched.value for net in signatures.overrides}
        EXACT[key] = view
    return EXACT[key]


def exact_same(first, net, second, other_net, support):
    if len(support) > EXACT_SOURCES:
        return True
    return exact_view(first, support).value(net) == exact_view(second, support).value(other_net)


def sequential(master):
    return bool(BOUNDARY_MASTERS.match(master)) and not CONSTANT_MASTERS.match(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("database_nets", help="net names of the start database, one a line")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    release = Netlist(arguments.release, directions)
    patched = Netlist(arguments.patched, directions)
    database_nets = set(line.strip() for line in open(arguments.database_nets) if line.strip())
    patched_values = Signatures(patched, functions)
    PATCHED.append(patched_values)

    def public(netlist):
        return set(net for net in list(netlist.driver) + list(netlist.loads)
                   if not INTERNAL_NET.match(net) and not net.startswith("1'b"))

    def combinational(netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and not BOUNDARY_MASTERS.match(netlist.cells[driver[0]]["master"])

    named = sorted(public(release) & public(patched) & database_nets)

    # LEVELS
    levels = {}

    def level(net):
        if net not in levels:
            if not combinational(patched, net):
                levels[net] = 0
            else:
                cell = patched.cells[patched.driver[net][0]]
                levels[net] = 1 + max([level(value) for value in cell["inputs"].values()] or [0])
        return levels[net]

    # NAMED NETS DRIVEN AGAIN
    # A named net whose function changed is driven by the patched cone, the
    # lowest such nets first, since a later one may follow from them.
    overrides = {}
    overrides_support = {}
    redriven = []
    while True:
        release_values = Signatures(release, functions, overrides, overrides_support)
        changed = [net for net in named
                   if net not in overrides and combinational(release, net) and combinational(patched, net)
                   and not release_values.same(net, patched_values, net)]
        if not changed:
            break
        lowest = min(level(net) for net in changed)
        for net in changed:
            if level(net) == lowest:
                overrides[net] = patched_values.value(net)
                overrides_support[net] = patched_values.support(net)
                redriven.append(net)
    release_values = Signatures(release, functions, overrides, overrides_support)

    # Nets after a named net driven again can't feed its cone.
    downstream = set()
    pending = list(redriven)
    while pending:
        net = pending.pop()
        for cell, pin in release.loads.get(net, []):
            if BOUNDARY_MASTERS.match(release.cells[cell]["master"]):
                continue
            for output in release.cells[cell]["outputs"].values():
                if output not in downstream:
                    downstream.add(output)
                    pending.append(output)

    # RELEASE NETS BY VALUE
    by_value = {}
    for net in sorted(release.driver):
        if net in database_nets and net not in downstream and combinational(release, net):
            by_value.setdefault((release_values.value(net), release_values.support(net)), []).append(net)

    # CHANGED POINTS
    reconnected = []
    added_registers = []
    for name in sorted(patched.cells):
        cell = patched.cells[name]
        if not sequential(cell["master"]):
            continue
        if name not in release.cells:
            added_registers.append(name)
            continue
        release_cell = release.cells[name]
        if release_cell["master"] != cell["master"]:
            raise SystemExit("eco_patch: %s changed its master" % name)
        for pin, net in sorted(cell["inputs"].items()):
            before = release_cell["inputs"].get(pin)
            if before is None or not release_values.same(before, patched_values, net):
                reconnected.append((name, pin, net))

    removed_registers = sorted(name for name, cell in release.cells.items()
                               if sequential(cell["master"]) and name not in patched.cells)
    if removed_registers:
        raise SystemExit("eco_patch: registers removed: %s" % " ".join(removed_registers))
    for port in sorted(patched.outputs):
        if not release_values.same(port, patched_values, port):
            raise SystemExit("eco_patch: output port %s changed, which the patch does not handle" % port)

    # CONE COPY
    # Back from each changed point through the patched netlist, up to nets
    # that the database already carries.
    cells = {}
    nets = {}

    def source(net, inside_redriven):
        if net.startswith("1'b"):
            return {"constant": "TIEHI" if net == "1'b1" else "TIELO"}
        if not combinational(patched, net):
            driver = patched.driver.get(net)
            if driver is None:
                return {"net": net}
            cell, pin = driver
            master = patched.cells[cell]["master"]
            if CONSTANT_MASTERS.match(master):
                return {"constant": master[:5]}
            if cell not in release.cells:
                return {"new": nets.setdefault(net, new_name(net))}
            return {"pin": [cell, pin]}
        if net in database_nets and net in release.driver and net in named:
            if not inside_redriven or net not in downstream or net in overrides:
                return {"net": net}
        support = patched_values.support(net)
        for candidate in by_value.get((patched_values.value(net), support), []):
            if exact_same(release_values, candidate, patched_values, net, support):
                return {"net": candidate}
        copy(net, None, inside_redriven)
        return {"new": nets[net]}

    def copy(net, target, inside_redriven):
        cell, pin = patched.driver[net]
        if cell in cells:
            return
        nets[net] = target if target else new_name(net)
        entry = {"master": patched.cells[cell]["master"], "inputs": {}, "output": [pin, nets[net]]}
        cells[cell] = entry
        for input_pin, input_net in sorted(patched.cells[cell]["inputs"].items()):
            entry["inputs"][input_pin] = source(input_net, inside_redriven)

    for net in sorted(redriven, key=level):
        copy(net, net, True)

    registers = {}
    for name in added_registers:
        cell = patched.cells[name]
        entry = {"master": cell["master"], "inputs": {}, "outputs": {}}
        for pin, net in sorted(cell["inputs"].items()):
            if pin == "CLK":
                entry["inputs"][pin] = {"clock_of": clock_sibling(release, patched, name, net)}
            else:
                entry["inputs"][pin] = source(net, False)
        for pin, net in sorted(cell["outputs"].items()):
            entry["outputs"][pin] = nets.setdefault(net, new_name(net))
        registers[name] = entry

    connections = []
    for name, pin, net in reconnected:
        if pin == "CLK":
            raise SystemExit("eco_patch: the clock of %s changed, which the patch does not handle" % name)
        connections.append({"cell": name, "pin": pin, "source": source(net, False)})

    driven = set(entry["output"][1] for entry in cells.values())
    for entry in registers.values():
        driven.update(entry["outputs"].values())
    for entry in list(cells.values()) + list(registers.values()) + connections:
        values = entry["inputs"].values() if "inputs" in entry else [entry["source"]]
        for value in values:
            if "new" in value and value["new"] not in driven:
                raise SystemExit("eco_patch: %s has no driver in the patch" % value["new"])

    patch = {
        "redriven": redriven,
        "cells": {new_name(name): entry for name, entry in sorted(cells.items())},
        "registers": registers,
        "connections": connections,
    }
    # One Tcl list a line, for the layout stage
    def words(value):
        kind = sorted(value)[0]
        item = value[kind]
        return [kind] + (item if isinstance(item, list) else [item])

    with open(arguments.output, "w") as output:
        for net in redriven:
            output.write(tcl_list(["redrive", net]) + "\n")
        for name, entry in sorted(patch["registers"].items()):
            output.write(tcl_list(["register", name, entry["master"]]) + "\n")
        for name, entry in sorted(patch["cells"].items()):
            output.write(tcl_list(["cell", name, entry["master"]]) + "\n")
        for name, entry in sorted(patch["registers"].items()):
            for pin, net in sorted(entry["outputs"].items()):
                output.write(tcl_list(["output", name, pin, net]) + "\n")
        for name, entry in sorted(patch["cells"].items()):
            output.write(tcl_list(["output", name] + entry["output"]) + "\n")
        for name, entry in sorted(patch["registers"].items()) + sorted(patch["cells"].items()):
            for pin, value in sorted(entry["inputs"].items()):
                output.write(tcl_list(["input", name, pin] + words(value)) + "\n")
        for entry in connections:
            output.write(tcl_list(["connect", entry["cell"], entry["pin"]] + words(entry["source"])) + "\n")
    print("eco_patch: %d named nets driven again, %d pins connected again, %d registers added, %d cells copied"
          % (len(redriven), len(connections), len(registers), len(cells)))


def new_name(name):
    """A flat name for a new cell or net, free of brackets and dots."""
    return "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def clock_sibling(release, patched, name, net):
    """A register of the release on the same clock net, preferring one of the same bus."""
    base = name.split("[")[0]
    candidates = [other for other, cell in release.cells.items()
                  if cell["inputs"].get("CLK") == net and sequential(cell["master"])]
    if not candidates:
        raise SystemExit("eco_patch: no register of the release shares the clock of %s" % name)
    same_bus = sorted(other for other in candidates if other.split("[")[0] == base)
    return (same_bus or sorted(candidates))[-1]


if __name__ == "__main__":
    main()
