"""Floorplan and scan targets of tbr against a placed database and the flow's settings."""

import argparse
import os
import re
import sys

import odb

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 4.5
ASPECT_TOLERANCE = 0.02
CHANNEL_MIN = 6.0
ORIENTATIONS = {"R0", "MY", "R180", "MX"}
TOP_LAYER = "M7"
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
CHAINS = 64
CHAIN_LENGTH_MAX = 400
CLOCK_CENTRE_TOLERANCE = 2.0
# Outline fixed at RTL freeze (um)
DIE_WIDTH = 520.722
DIE_HEIGHT = 119.070
SLVT_SHARE = 32.0

# Port groups by name pattern, edge and pin layer
PIN_GROUPS = [
    (r"dec\d_", "south", "PIN_LAYER_NS"),
    (r"(m_axi_|desc_|fb_)", "north", "PIN_LAYER_NS"),
    (r"clk$", "north", "PIN_LAYER_NS"),
    (r"(s_axil_|lite_rst_n$|rst_n$|lite_phase$)", "west", "PIN_LAYER_WE"),
    (r"scan_", "east", "PIN_LAYER_WE"),
]

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings():
    env = os.environ
    utilization = float(env["UTILIZATION"])
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"setting: utilization {utilization:g}% within {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}")
    aspect = float(env["ASPECT"])
    check(abs(aspect - ASPECT) <= 1e-9, f"setting: aspect ratio {aspect:g}:1, target {ASPECT:g}:1")
    check(float(env["MACRO_GAP_MIN"]) >= CHANNEL_MIN,
          f"setting: macro column gap {env['MACRO_GAP_MIN']} um, at least {CHANNEL_MIN:g}")
    check(int(env["SCAN_CHAINS"]) == CHAINS, f"setting: {env['SCAN_CHAINS']} scan chains, target {CHAINS}")
    check(int(env["SCAN_LENGTH_MAX"]) <= CHAIN_LENGTH_MAX,
          f"setting: chains of at most {env['SCAN_LENGTH_MAX']} flops, limit {CHAIN_LENGTH_MAX}")
    check(env["MAX_ROUTING_LAYER"] == TOP_LAYER,
          f"setting: top routing layer {env['MAX_ROUTING_LAYER']}, target {TOP_LAYER}")
    check(env["PIN_LAYER_NS"] == "M5" and env["PIN_LAYER_WE"] == "M4",
          f"setting: pins on {env['PIN_LAYER_NS']} north and south, {env['PIN_LAYER_WE']} west and east")


def check_outline(block):
    die = block.getDieArea()
    die_width, die_height = microns(block, die.dx()), microns(block, die.dy())
    check(abs(die_width - DIE_WIDTH) < 0.0005 and abs(die_height - DIE_HEIGHT) < 0.0005,
          f"outline: die {die_width:.3f} x {die_height:.3f} um, frozen at {DIE_WIDTH:.3f} x {DIE_HEIGHT:.3f}")
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"outline: core {width:.3f} x {height:.3f} um, {width / height:.3f}:1")
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"outline: utilization {utilization:.2f}% at the floorplan (cells {cells:.0f} um2, "
          f"macros {macros:.0f} um2), target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}")
    return core


def check_macros(block, floorplan_core):
    core = block.getCoreArea()
    check(core.xMin() == floorplan_core.xMin() and core.yMin() == floorplan_core.yMin()
          and core.xMax() == floorplan_core.xMax() and core.yMax() == floorplan_core.yMax(),
          "outline: the placed core is the floorplan's")
    grid = block.getTech().getManufacturingGrid()
    rows = list(block.getRows())
    site = rows[0].getSite()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 12, f"macros: {len(macros)} placed, 12 expected")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        x, y = inst.getLocation()
        orient = inst.getOrient()
        check(orient in ORIENTATIONS, f"macro {name}: orientation {orient} in {sorted(ORIENTATIONS)}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macro {name}: fixed ({inst.getPlacementStatus()})")
        check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(), f"macro {name}: inside the core")
        check(x % grid == 0 and y % grid == 0
              and (x - core.xMin()) % site.getWidth() == 0 and (y - core.yMin()) % site.getHeight() == 0,
              f"macro {name}: on the manufacturing grid and the site grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
            if not apart:
                check(False, f"macros {first.getName()} and {second.getName()} overlap")

    # Columns of macros whose x extents meet
    spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros)
    columns = []
    for low, high in spans:
        if columns and low < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], high)
        else:
            columns.append([low, high])
    gaps = [microns(block, b[0] - a[1]) for a, b in zip(columns, columns[1:])]
    check(bool(gaps) and min(gaps) >= CHANNEL_MIN,
          f"macros: {len(columns)} columns, narrowest gap {min(gaps) if gaps else 0:.2f} um, at least {CHANNEL_MIN:g}")


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    return sides, layers


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    ingress = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next((g for g in PIN_GROUPS if re.match(g[0], name)), None)
        if group is None:
            wrong.append(f"{name} in no group")
            continue
        sides, layers = pin_side(block, bterm)
        layer = os.environ[group[2]]
        if sides != {group[1]} or layers != {layer}:
            wrong.append(f"{name} on {sorted(sides)} {sorted(layers)}, wanted {group[1]} {layer}")
        if name == "clk":
            box = next(iter(bterm.getBPins())).getBBox()
            centre = microns(block, (box.xMin() + box.xMax()) / 2)
            middle = microns(block, (die.xMin() + die.xMax()) / 2)
            check(abs(centre - middle) <= CLOCK_CENTRE_TOLERANCE,
                  f"pins: clk at {centre:.2f} um, middle of the north edge {middle:.2f} um")
        match = re.match(r"dec(\d)_", name)
        if match:
            box = next(iter(bterm.getBPins())).getBBox()
            ingress.setdefault(int(match.group(1)), []).append((box.xMin() + box.xMax()) / 2)
    check(not wrong, f"pins: every port on its group's edge and layer ({len(wrong)} wrong)")
    for line in wrong[:20]:
        print("     " + line)

    # Each ingress port nearest its own pair
    pairs = {}
    for inst in block.getInsts():
        match = re.match(r"u_pair(\d)\.", inst.getName())
        if match and inst.getMaster().isBlock():
            box = inst.getBBox()
            pairs.setdefault(int(match.group(1)), []).append((box.xMin() + box.xMax()) / 2)
    for port, xs in sorted(ingress.items()):
        centre = sum(xs) / len(xs)
        nearest = min(pairs, key=lambda p: abs(sum(pairs[p]) / len(pairs[p]) - centre)) if pairs else None
        check(nearest == port, f"pins: dec{port} centred at {microns(block, centre):.1f} um, nearest pair {nearest}")


def check_layers(block):
    tech = block.getTech()
    names = {layer.getName() for layer in tech.getLayers()}
    check(not names & REMOVED_LAYERS, f"layers: none of {sorted(REMOVED_LAYERS)} in the technology")
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    check(routing and routing[-1].getName() == TOP_LAYER,
          f"layers: top routing layer {routing[-1].getName() if routing else None}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > tech.findLayer(TOP_LAYER).getRoutingLevel():
                    high.add(layer.getName())
    check(not high, f"layers: no supply shape above {TOP_LAYER} ({sorted(high)})")


def check_supplies(block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not open_pins, f"supplies: every supply pin on its net ({len(open_pins)} open)")
    for name in open_pins[:10]:
        print("     " + name)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        check(net is not None and net.isSpecial() and len(list(net.getSWires())) > 0,
              f"supplies: {name} has a grid")


def check_slvt(block):
    cells = slvt = hold = hold_slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells += 1
        name = master.getName()
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if name.startswith("HB"):
            hold += 1
            if name.endswith("_ASAP7_75t_SL"):
                hold_slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    check(cells > 0 and share <= SLVT_SHARE,
          f"cells: SLVT {slvt} of {cells} standard cells, {share:.2f}%, at most {SLVT_SHARE:g}%")
    # A faster hold cell undoes the hold repair that placed it.
    check(hold > 0 and hold_slvt == 0, f"cells: hold cells on SLVT {hold_slvt} of {hold}, none allowed")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_domain(inst, lite_gate, cache):
    net = inst.findITerm("CLK").getNet()
    seen = []
    domain = "core"
    while net is not None:
        if net.getName() in cache:
            domain = cache[net.getName()]
            break
        seen.append(net.getName())
        source = driver(net)
        if source is None:
            break
        if source.getName() == lite_gate:
            domain = "lite"
            break
        master = source.getMaster().getName()
        pin = "A" if re.match(r"(BUF|INV|HB)", master) else "CLK" if master.startswith("ICG") else None
        net = source.findITerm(pin).getNet() if pin else None
    for name in seen:
        cache[name] = domain
    return domain


def first_stage(inst, prefixes):
    if not any(inst.getName().startswith(prefix + ".") for prefix in prefixes):
        return False
    net = inst.findITerm("D").getNet()
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not re.match(r"(BUF|INV|HB)", source.getMaster().getName()):
            return False
        net = source.findITerm("A").getNet()
    return False


def scan_loads(net):
    """Scan flops and scan outputs that this net reaches, through buffers and inverters."""
    found, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(b.getName() for b in current.getBTerms()
                     if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out"))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    pending.append(out)
    return found, ports


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    others = [inst.getName() for inst in block.getInsts()
              if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    check(not others, f"scan: every register is a scan flop ({len(others)} are not)")
    lite_gate = os.environ.get("LITE_GATE", "u_lite_gate.u_icg")
    prefixes = os.environ.get("RESET_SYNCS", "u_core_reset u_lite_reset").split()
    cache = {}
    chained = set()
    lengths = []
    problems = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        net = bterm.getNet()
        chain = []
        while True:
            found, ports = scan_loads(net)
            if ports:
                if ports != [f"scan_out[{index}]"] or found:
                    problems.append(f"chain {index} ends on {ports} with {len(found)} flops also loaded")
                break
            if len(found) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops ({len(found)} next)")
                break
            inst = found[0]
            if inst.getName() in chained:
                problems.append(f"chain {index} runs into {inst.getName()} twice")
                break
            chained.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} stops at {inst.getName()} with QN open")
                break
        lengths.append(len(chain))
        if chain:
            domains = {clock_domain(inst, lite_gate, cache) for inst in chain}
            if len(domains) > 1:
                problems.append(f"chain {index} mixes the core and lite clocks")
            if first_stage(chain[-1], prefixes):
                problems.append(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
    check(not problems, f"scan: {CHAINS} chains traced from scan_in to scan_out ({len(problems)} problems)")
    for line in problems[:20]:
        print("     " + line)
    check(lengths and max(lengths) <= CHAIN_LENGTH_MAX,
          f"scan: longest chain {max(lengths) if lengths else 0} flops, at most {CHAIN_LENGTH_MAX}")
    check(len(chained) == len(flops), f"scan: {len(chained)} of {len(flops)} scan flops on a chain")
    if lengths:
        print("     lengths " + " ".join(str(n) for n in lengths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database as the floorplan stage wrote it")
    parser.add_argument("--db", help="placed database")
    parser.add_argument("--final", help="final database, for the SLVT share alone")
    args = parser.parse_args()
    if not args.db and not args.final:
        parser.error("give --db, --final or both")
    for path in (args.floorplan, args.db, args.final):
        if path is not None and not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)

    # Settings come from the environment, as make exports them.
    check_settings()
    _, floorplan = load(args.floorplan)
    floorplan_core = check_outline(floorplan)
    if args.db:
        _, block = load(args.db)
        check_macros(block, floorplan_core)
        check_pins(block)
        check_layers(block)
        check_supplies(block)
        check_chains(block)
    if args.final:
        _, final = load(args.final)
        check_slvt(final)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
