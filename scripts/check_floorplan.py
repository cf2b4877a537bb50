import fnmatch
import os
import sys

import odb

# FLOORPLAN TARGETS
# Pin sides go by the first pattern that matches. A side is N, E, S or W, or a
# corner (SW and so on), where the pin must lie within corner_um of that corner.
LEVELS = {
    "hiz_tile": {
        "utilization_pct": 58.0,
        "height_per_width": 2.0,
        "pins": [("*", "N")],
        "centred_pins": ["clk_core"],
        "macro_orient": [],
        "macro_halo_um": None,
        "scan_exempt": [],
        "scan_chain_flops": 1000,
        "top_layer": "M6",
    },
}

# TOP LEVEL
# Signals stay on M7 and below, while the power grid reaches M9.
LEVELS["hiz"] = {
    "utilization_pct": 53.0,
    "height_per_width": 0.5,
    "pins": [
        ("clk_core", "SW"),
        ("blk_*", "W"),
        ("apb_*", "W"),
        ("scan_*", "W"),
        ("clk_apb", "W"),
        ("rst_*", "W"),
        ("res_*", "E"),
        ("miss_*", "N"),
        ("fill_*", "N"),
    ],
    "centred_pins": [],
    "macro_orient": [("*", ["R0"])],
    "macro_halo_um": 2.0,
    "scan_exempt": [],
    "scan_chain_flops": 1000,
    "top_layer": "M7",
    "top_supply_layer": "M9",
}

UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.02
CORNER_UM = 20.0
CENTRE_UM = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")
]


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_TIEHIGH_DECAP") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def edge_of(box, die):
    edges = ""
    if box.yMax() >= die.yMax():
        edges += "N"
    if box.yMin() <= die.yMin():
        edges += "S"
    if box.xMax() >= die.xMax():
        edges += "E"
    if box.xMin() <= die.xMin():
        edges += "W"
    return edges if len(edges) == 1 else (edges or "inside")


def on_side(box, die, edge, wanted, corner):
    """True if the pin is on the wanted edge, or near the wanted corner."""
    if len(wanted) == 1:
        return edge == wanted
    if edge not in wanted:
        return False
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    near = {"N": die.yMax() - y, "S": y - die.yMin(), "E": die.xMax() - x, "W": x - die.xMin()}
    return all(near[letter] <= corner for letter in wanted)


def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


# Before stitching each flop's SI is tied to its own QN, and placement can
# buffer that loop.
def scan_source(flop):
    net = flop.findITerm("SI").getNet()
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if scan_flop(inst):
            return inst.getName()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None
        net = inst.findITerm("A").getNet()
    return None


def chains(block, max_flops):
    flops = [inst for inst in block.getInsts() if scan_flop(inst)]
    ports = []
    while block.findBTerm("scan_in[%d]" % len(ports)):
        ports.append(len(ports))
    if not ports:
        return ["no scan_in ports"], "%d scan flops" % len(flops)
    if all(scan_source(flop) == flop.getName() for flop in flops):
        per_chain = -(-len(flops) // len(ports))
        failures = ["%d flops a chain, more than %d" % (per_chain, max_flops)] if per_chain > max_flops else []
        return failures, "not stitched, %d scan ports for %d flops" % (len(ports), len(flops))

    failures = []
    seen = set()
    lengths = []
    for port in ports:
        scan_out = block.findBTerm("scan_out[%d]" % port)
        net = scan_out.getNet() if scan_out else None
        length = 0
        end = None
        while net is not None:
            if any(bterm.getName() == "scan_in[%d]" % port for bterm in net.getBTerms()):
                end = port
                break
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster()
            if scan_flop(inst):
                if inst.getName() in seen:
                    failures.append("%s is on two chains or a loop" % inst.getName())
                    break
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("SI").getNet()
            elif master.isBlock():
                match = driver.getMTerm().getName().replace("scan_out", "scan_in", 1)
                back = inst.findITerm(match) if match != driver.getMTerm().getName() else None
                net = back.getNet() if back else None
            elif master.getName().startswith(("BUF", "INV", "HB")):
                net = inst.findITerm("A").getNet()
            else:
                break
        if end != port:
            failures.append("scan_out[%d] does not lead back to scan_in[%d]" % (port, port))
        if length > max_flops:
            failures.append("chain %d has %d flops, more than %d" % (port, length, max_flops))
        lengths.append(length)
    missed = [flop.getName() for flop in flops if flop.getName() not in seen]
    if missed:
        failures.append("%d scan flops on no chain, first %s" % (len(missed), missed[0]))
    return failures, "%d chains of %d to %d flops" % (len(ports), min(lengths), max(lengths))


def check(level, placed_path, floorplan_path):
    rules = LEVELS[level]
    results = []

    def verdict(rule, failures, detail):
        results.append((rule, failures, detail))

    # UTILIZATION AT THE FLOORPLAN
    floorplan = load(floorplan_path)
    dbu = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in floorplan.getInsts() if not physical_only(inst.getMaster())) / dbu ** 2
    utilization = 100.0 * cell_area / core_area
    off = abs(utilization - rules["utilization_pct"]) > UTILIZATION_TOLERANCE_PCT
    verdict("utilization", ["%.2f%% against %.1f%%" % (utilization, rules["utilization_pct"])] if off else [],
            "%.2f%% of %.1f um2 in %s" % (utilization, core_area, os.path.basename(floorplan_path)))

    block = load(placed_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # OUTLINE
    ratio = die.dy() / die.dx()
    wanted = rules["height_per_width"]
    off = abs(ratio / wanted - 1.0) > ASPECT_TOLERANCE
    verdict("outline", ["height/width %.3f against %.3f" % (ratio, wanted)] if off else [],
            "%.2f x %.2f um" % (die.dx() / dbu, die.dy() / dbu))

    # PIN SIDES
    failures = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for pattern, side in rules["pins"] if fnmatch.fnmatchcase(name, pattern))
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append("%s is not placed" % name)
            continue
        for box in boxes:
            edge = edge_of(box, die)
            if not on_side(box, die, edge, wanted, CORNER_UM * dbu):
                failures.append("%s on %s, wanted %s" % (name, edge, wanted))
            if name in rules["centred_pins"]:
                centre = (box.xMin() + box.xMax()) / 2 if edge in "NS" else (box.yMin() + box.yMax()) / 2
                middle = (die.xMin() + die.xMax()) / 2 if edge in "NS" else (die.yMin() + die.yMax()) / 2
                if abs(centre - middle) > CENTRE_UM * dbu:
                    failures.append("%s is %.2f um from the edge's centre" % (name, abs(centre - middle) / dbu))
        count += 1
    verdict("pin sides", failures, "%d signal pins" % count)

    # MACROS
    failures = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        for pattern, orients in rules["macro_orient"]:
            if fnmatch.fnmatchcase(macro.getName(), pattern) and macro.getOrient() not in orients:
                failures.append("%s is %s, wanted %s" % (macro.getName(), macro.getOrient(), "/".join(orients)))
        halo_um = rules["macro_halo_um"]
        if halo_um is not None:
            halo = macro.getHalo()
            sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
            if min(sides) < halo_um * dbu:
                failures.append("%s has a halo of %s um, wanted %.1f" %
                                (macro.getName(), [round(side / dbu, 2) for side in sides], halo_um))
    verdict("macros", failures, "%d macros" % len(macros))

    # SCAN REPLACEMENT
    failures = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            flops += 1
        elif master.startswith(("DFF", "DHL", "DLL")) and \
                not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in rules["scan_exempt"]):
            failures.append("%s (%s) is not a scan flop" % (inst.getName(), master))
    verdict("scan", failures[:20] + (["and %d more" % (len(failures) - 20)] if len(failures) > 20 else []),
            "%d scan flops" % flops)

    # SCAN CHAINS
    # Each chain is traced back from scan_out[k] through buffers, inverters and
    # the flops' SI pins, and must reach scan_in[k]. A hardened block passes a
    # chain on from its scan_out[j] back to its scan_in[j]. Before stitching,
    # when every flop still takes its own output, only the plan is checked.
    verdict("scan chains", *chains(block, rules["scan_chain_flops"]))

    # ROUTING LAYERS
    top = LAYERS.index(rules["top_layer"])
    used = set()
    supply_used = set()
    for bterm in block.getBTerms():
        layers = supply_used if bterm.getSigType() in ("POWER", "GROUND") else used
        for pin in bterm.getBPins():
            layers.update(box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    (supply_used if net.getSigType() in ("POWER", "GROUND") else used).add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layers = []
                if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layers = [decoder.getLayer()]
                elif step == odb.dbWireDecoder.TECH_VIA:
                    layers = [decoder.getTechVia().getTopLayer(), decoder.getTechVia().getBottomLayer()]
                elif step == odb.dbWireDecoder.VIA:
                    layers = [decoder.getVia().getTopLayer(), decoder.getVia().getBottomLayer()]
                used.update(layer.getName() for layer in layers if layer and layer.getName() in LAYERS)
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > top)
    failures = ["metal on %s, above %s" % (layer, rules["top_layer"]) for layer in above]
    supply_layer = rules.get("top_supply_layer", rules["top_layer"])
    failures += ["supply metal on %s, above %s" % (layer, supply_layer) for layer in sorted(supply_used)
                 if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_layer)]
    verdict("routing layers", failures,
            "layers used: %s" % " ".join(sorted(used | supply_used, key=LAYERS.index)))

    failed = 0
    for rule, failures, detail in results:
        print("%s %s: %s" % ("FAIL" if failures else "PASS", rule, detail))
        for failure in failures:
            print("    %s" % failure)
        failed += bool(failures)
    print("check_floorplan %s: %d rules passed, %d failed" % (level, len(results) - failed, failed))
    return failed == 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in LEVELS:
        print("usage: check_floorplan.py LEVEL PLACED.odb|.def [FLOORPLAN.odb|.def]; levels: %s" % " ".join(LEVELS))
        sys.exit(2)
    passed = check(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else sys.argv[2])
    sys.exit(0 if passed else 1)
