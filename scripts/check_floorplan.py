import argparse
import os
import re
import sys

import odb

DIE = (203.04, 144.72)      # outline fixed at RTL freeze, um
DIE_AREA_LIMIT = 29384      # um2
CORE_MARGIN = 2.16          # um
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03     # taps, tie cells and floorplan sizing come after the outline
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.02         # longest over shortest chain, less one
FLUSH = 0.06                # gap to a core edge that still counts as flush, um
HPASS_CHANNEL = (26.0, 30.0)
FENCE_MARGIN = 2.0          # legalization after the fence is released moves edge cells this far, um

# Unit, orientation, core edges it touches
MACROS = {
    "u_ref_bank0": ("MY", {"west", "north"}),
    "u_ref_bank1": ("MY", {"west", "south"}),
    "u_hpass_bank0": ("R0", {"north"}),
    "u_hpass_bank1": ("R0", {"south"}),
    "u_delay_mem": ("R0", {"south"}),
    "u_level_mem": ("R0", {"east"}),
    "u_recon_mem": ("R0", {"east"}),
}

PIN_SIDES = [
    (r"ref_", "west"),
    (r"src_", "north"),
    (r"res_", "east"),
    (r"(clk|rst_n|scan_en|test_mode|scan_in|scan_out)\b", "south"),
]

failures = []
pending = {}


# A miss whose key stands in signoff/pending is printed as open and does not fail the check. A
# listed key whose check passes fails, so that the row is removed once the miss is mended.
def check(condition, message, key=None):
    if key in pending:
        if condition:
            failures.append(f"{key} is listed in signoff/pending but passes; remove the row")
        else:
            print(f"OPEN {key}: {message} ({pending[key]})")
        return condition
    if not condition:
        failures.append(message)
    return condition


def read_pending(path):
    if not os.path.exists(path):
        return
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if not row or row.startswith("#"):
                continue
            key, _, reason = row.partition(" ")
            if ":" not in key:
                pending[key] = reason.strip()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for unit in MACROS:
            if re.search(rf"(^|/){unit}/u_macro$", inst.getName()):
                found[unit] = inst
    return found


def edges_touched(block, inst):
    core = block.getCoreArea()
    box = inst.getBBox()
    flush = FLUSH * block.getDbUnitsPerMicron()
    touched = set()
    if box.xMin() - core.xMin() <= flush:
        touched.add("west")
    if core.xMax() - box.xMax() <= flush:
        touched.add("east")
    if box.yMin() - core.yMin() <= flush:
        touched.add("south")
    if core.yMax() - box.yMax() <= flush:
        touched.add("north")
    return touched


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_box = [microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    core_box = [microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
    print(f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um ({die_area:.0f} um2), "
          f"core from ({core_box[0]:.2f}, {core_box[1]:.2f}) to ({core_box[2]:.2f}, {core_box[3]:.2f}) um")
    expected_die = [0.0, 0.0, DIE[0], DIE[1]]
    expected_core = [CORE_MARGIN, CORE_MARGIN, DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN]
    check(all(abs(a - b) < 0.001 for a, b in zip(die_box, expected_die)),
          f"die {die_box} is not the fixed outline {expected_die}")
    check(all(abs(a - b) < 0.001 for a, b in zip(core_box, expected_core)),
          f"core {core_box} is not the fixed core {expected_core}")
    check(die_area <= DIE_AREA_LIMIT, f"die area {die_area:.0f} um2 is over {DIE_AREA_LIMIT} um2")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    print(f"utilization at floorplan {utilization:.1%} (cells, taps and macros over "
          f"{microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um)")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1%} is outside {UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")


def check_macros(block, settings):
    macros = find_macros(block)
    for unit, (orient, edges) in MACROS.items():
        if not check(unit in macros, f"{unit}: no macro found"):
            continue
        inst = macros[unit]
        check(inst.getOrient() == orient, f"{unit}: orientation {inst.getOrient()}, expected {orient}")
        touched = edges_touched(block, inst)
        check(edges <= touched, f"{unit}: touches {sorted(touched)}, expected {sorted(edges)}")
    if len(macros) != len(MACROS):
        return macros

    # Channel between the reference and h-pass banks
    for ref, hpass in (("u_ref_bank0", "u_hpass_bank0"), ("u_ref_bank1", "u_hpass_bank1")):
        gap = microns(block, macros[hpass].getBBox().xMin() - macros[ref].getBBox().xMax())
        check(HPASS_CHANNEL[0] <= gap <= HPASS_CHANNEL[1],
              f"{hpass}: {gap:.1f} um east of {ref}, expected {HPASS_CHANNEL[0]:.0f} to {HPASS_CHANNEL[1]:.0f}")

    # Keep-outs: no cell within the row halo of a macro
    units = block.getDbUnitsPerMicron()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for unit, inst in macros.items():
        box = inst.getBBox()
        x1, y1 = box.xMin() - halo_x, box.yMin() - halo_y
        x2, y2 = box.xMax() + halo_x, box.yMax() + halo_y
        inside = [cell.getName() for cell in cells
                  if cell.isPlaced() and cell.getBBox().xMin() < x2 and cell.getBBox().xMax() > x1
                  and cell.getBBox().yMin() < y2 and cell.getBBox().yMax() > y1]
        check(not inside, f"{unit}: {len(inside)} cells inside its keep-out, first {inside[:3]}")
    return macros


def check_pins(block, macros):
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            check(layers == {SUPPLY_LAYER}, f"{name}: supply pin on {sorted(layers)}, expected {SUPPLY_LAYER}")
            continue
        expected = next(side for pattern, side in PIN_SIDES if re.match(pattern, name))
        if not check(bterm.getBPins(), f"{name}: not placed"):
            continue
        side = pin_side(block, bterm)
        check(side == expected, f"{name}: on the {side} edge, expected {expected}")
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer()
        check(layer.getRoutingLevel() <= block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel(),
              f"{name}: pin on {layer.getName()}, above {TOP_SIGNAL_LAYER}")

        # Position along the edge, against the macros that frame each group
        box = bterm.getBBox()
        if len(macros) != len(MACROS):
            continue
        if name.startswith("ref_"):
            check(macros["u_ref_bank1"].getBBox().yMax() < box.yMin()
                  and box.yMax() < macros["u_ref_bank0"].getBBox().yMin(),
                  f"{name}: not between the reference banks")
        elif name.startswith("src_"):
            check(box.xMin() > macros["u_hpass_bank0"].getBBox().xMax(), f"{name}: not east of u_hpass_bank0")
        elif name.startswith("res_"):
            check(macros["u_recon_mem"].getBBox().yMax() < box.yMin()
                  and box.yMax() < macros["u_level_mem"].getBBox().yMin(),
                  f"{name}: not between the winner memories")


def check_centre_cluster(floorplan, block):
    # The fence is released before detailed placement, so its box and members come from the floorplan.
    regions = {region.getName(): region for region in floorplan.getRegions()}
    if not check("centre_cluster" in regions, "centre_cluster: no fence in the floorplan"):
        return
    region = regions["centre_cluster"]
    fence = rect(region.getBoundaries()[0])
    members = {inst.getName() for inst in region.getRegionInsts()}
    core = block.getCoreArea()
    off_centre = max(abs(fence.xCenter() - core.xCenter()) / core.dx(), abs(fence.yCenter() - core.yCenter()) / core.dy())
    check(off_centre < 0.02, f"centre_cluster: fence centre {off_centre:.1%} of the core away from its centre")
    check(any(name.startswith("u_regfile/") for name in members), "centre_cluster: the register file is not in it")

    inside_area = 0
    other_area = 0
    macro_area = 0
    strays = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            continue
        box = rect(inst.getBBox())
        inside = fence.xMin() <= box.xCenter() <= fence.xMax() and fence.yMin() <= box.yCenter() <= fence.yMax()
        if inside:
            inside_area += area
        else:
            other_area += area
        if inst.getName() in members:
            margin = FENCE_MARGIN * block.getDbUnitsPerMicron()
            if not (fence.xMin() - margin <= box.xCenter() <= fence.xMax() + margin
                    and fence.yMin() - margin <= box.yCenter() <= fence.yMax() + margin):
                strays += 1
    inside_density = inside_area / fence.area()
    other_density = other_area / (core.area() - fence.area() - macro_area)
    print(f"centre cluster fence density {inside_density:.1%}, rest of the core {other_density:.1%}")
    check(strays == 0, f"centre_cluster: {strays} members placed more than {FENCE_MARGIN} um outside its fence")
    check(inside_density < other_density, "centre cluster fence is no less dense than the rest of the core",
          "floorplan_regfile_density")


def check_layers(settings):
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_SIGNAL_LAYER}")
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, expected M1 or M2")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def reaches_port(net, port, depth=40):
    # Through the buffer tree that repair puts on a high-fanout input
    for _ in range(depth):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def scan_loads(net):
    # Scan inputs and ports behind the buffers that repair puts on a long stitch
    inputs = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return inputs, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops without scan, first {plain[:3]}")

    lengths = []
    visited = set()
    for index in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        length = 0
        last = None
        ports = []
        while net is not None:
            inputs, ports = scan_loads(net)
            if not inputs:
                break
            if not check(len(inputs) == 1, f"chain {index}: {net.getName()} feeds {len(inputs)} scan inputs"):
                break
            last = inputs[0]
            if not check(last.getId() not in visited, f"chain {index}: {last.getName()} is in two chains"):
                break
            visited.add(last.getId())
            length += 1
            net = last.findITerm("QN").getNet()
        check(length > 0 and f"scan_out[{index}]" in ports,
              f"chain {index}: {length} flops and not ended on scan_out[{index}]")
        if last is not None:
            check("u_reset_sync/" not in last.getName(), f"chain {index}: ends on {last.getName()}")
        lengths.append(length)

    print(f"scan chains {lengths}, {len(visited)} of {len(flops)} flops")
    check(len(visited) == len(flops), f"{len(flops) - len(visited)} scan flops in no chain")
    if min(lengths) > 0:
        check(max(lengths) / min(lengths) - 1 <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}")

    enabled = {}
    for flop in flops:
        net = flop.findITerm("SE").getNet()
        key = net.getId() if net else None
        if key not in enabled:
            enabled[key] = net is not None and reaches_port(net, "scan_en")
        if not check(enabled[key], f"{flop.getName()}: SE is not on scan_en"):
            break


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and scan of dalea_ifs to their targets.")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--pending", default="signoff/pending", help="open items of the project's own checks")
    args = parser.parse_args()
    read_pending(args.pending)

    settings = read_settings(args.settings)
    check_layers(settings)
    floorplan = load(args.floorplan)
    check_outline(floorplan)
    check_utilization(floorplan)
    placed = load(args.placed)
    macros = check_macros(placed, settings)
    check_pins(placed, macros)
    check_centre_cluster(floorplan, placed)
    check_scan(placed)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    # openroad -python turns sys.exit into a traceback, so leave directly.
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
