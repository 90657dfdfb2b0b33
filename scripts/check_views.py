import argparse
import os
import re
import subprocess

from own_checks import Checks

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture")
CHECKS = ("ports", "scan", "outline", "liberty", "sdc")
DIE_UM = (203.04, 144.72)
DIE_AREA_UM2 = 29384
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# rst_n reaches only the synchronizer, bounded by set_max_delay from the pin, which a model arc
# cannot carry.
MODEL_EXCLUDED = {"rst_n"}
SLACK_COLUMNS = ("setup rise", "setup fall", "hold rise", "hold fall")


def run(command, log, env=None, timeout=1800):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0


def read(path, checks):
    if not os.path.exists(path):
        checks.fail(f"{path} does not exist")
        return None
    return open(path).read()


# PORT LISTS
# Each as {bit name: direction}
def lef_ports(text):
    ports = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
        else:
            ports[name] = direction.group(1).lower() if direction else "none"
    return ports, supplies


def liberty_ports(text):
    ports = {}
    for name, direction in re.findall(r'(?<![\w])pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text):
        ports[name] = direction
    return ports


def netlist_ports(text, top):
    module = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def buses(ports):
    widths = {}
    for name in ports:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    return widths


def compare_ports(label, reference, other, checks):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    widths = buses(reference)
    other_widths = buses(other)
    resized = sorted(base for base in widths if base in other_widths and widths[base] != other_widths[base])
    passed = not (missing or extra or turned or resized)
    detail = []
    if missing:
        detail.append(f"{len(missing)} missing, first {missing[0]}")
    if extra:
        detail.append(f"{len(extra)} extra, first {extra[0]}")
    if turned:
        detail.append(f"{len(turned)} with another direction, first {turned[0]} "
                      f"({reference[turned[0]]} against {other[turned[0]]})")
    if resized:
        detail.append(f"{len(resized)} buses of another width, first {resized[0]} "
                      f"({widths[resized[0]]} against {other_widths[resized[0]]})")
    checks.figure(f"views_ports_{label}", passed,
                  f"{label}: {len(other)} port bits against {len(reference)} in the netlist"
                  + (f" ({'; '.join(detail)})" if detail else ""))


def check_ports(views, checks):
    netlist = read(os.path.join(views, "dalea_ifs.v"), checks)
    lef = read(os.path.join(views, "dalea_ifs.lef"), checks)
    if netlist is None or lef is None:
        return
    reference = netlist_ports(netlist, "dalea_ifs")
    if not reference:
        checks.fail("dalea_ifs.v: no module dalea_ifs with ports")
        return
    ports, supplies = lef_ports(lef)
    compare_ports("lef", reference, ports, checks)
    checks.figure("views_supply_pins", supplies == SUPPLIES,
                  f"LEF supply pins {sorted(supplies.items())}, expected {sorted(SUPPLIES.items())}")
    for corner in CORNERS:
        liberty = read(os.path.join(views, f"dalea_ifs_{corner}.lib"), checks)
        if liberty is not None:
            compare_ports(f"{corner}_lib", reference, liberty_ports(liberty), checks)
            found = dict(re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type : primary_(\w+);', liberty))
            expected = {net: use.lower() for net, use in SUPPLIES.items()}
            checks.figure(f"views_supply_pins_{corner}_lib", found == expected,
                          f"dalea_ifs_{corner}.lib supply pins {sorted(found.items())}")


# SCAN
# Every SDFH flop of the netlist is on the chain list, as make check-scan-shift reads it.
def check_scan(views, checks):
    netlist = read(os.path.join(views, "dalea_ifs.v"), checks)
    chains = read(os.path.join(views, "dalea_ifs_scan_chains.txt"), checks)
    if netlist is None or chains is None:
        return
    flops = {name for name in re.findall(r"^ SDFH\w+ \\(\S+) *\(", netlist, re.M)}
    listed = {line.strip().replace("\\", "") for line in chains.splitlines() if line.startswith("  ")}
    checks.figure("views_scan", flops and flops == listed,
                  f"{len(flops)} scan flops in the netlist, {len(listed)} on the chain list, "
                  f"{len(flops - listed)} unlisted, {len(listed - flops)} not in the netlist")


# OUTLINE
def check_outline(views, checks):
    lef = read(os.path.join(views, "dalea_ifs.lef"), checks)
    if lef is None:
        return
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    if not size:
        checks.fail("dalea_ifs.lef: no SIZE line")
        return
    width, height = float(size.group(1)), float(size.group(2))
    checks.figure("views_outline", (round(width, 3), round(height, 3)) == DIE_UM,
                  f"LEF outline {width:g} x {height:g} um, the goal's die {DIE_UM[0]:g} x {DIE_UM[1]:g} um")
    checks.figure("views_area", width * height <= DIE_AREA_UM2,
                  f"LEF area {width * height:,.1f} um2, at most {DIE_AREA_UM2:,} um2")


# TIMING
def read_slacks(path, checks):
    slacks = {}
    if not os.path.exists(path):
        checks.fail(f"{path} was not written")
        return None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            checks.fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            return None
        values = [float(field) for field in fields[1:]]
        slacks[fields[0]] = [value if abs(value) < 1e6 else None for value in values]
    if not slacks:
        checks.fail(f"{path} lists no port")
        return None
    return slacks


ROUTED = {}


def slack_session(kind, corner, sdc, work, args, checks, **files):
    name = f"{kind}_{corner}_{os.path.basename(sdc).replace('.sdc', '')}"
    output = os.path.join(work, f"{name}.slacks")
    log = os.path.join(work, f"{name}.log")
    if kind == "routed" and name in ROUTED:
        return ROUTED[name], log
    if args.reuse and kind == "routed" and os.path.exists(output) \
            and os.path.getmtime(output) > os.path.getmtime(args.odb):
        ROUTED[name] = read_slacks(output, checks)
        return ROUTED[name], log
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_SLACKS_KIND=kind, VIEW_SDC=sdc,
                       VIEW_SLACKS=output, PLATFORM_DIR=args.platform,
                       **{key.upper(): value for key, value in files.items()})
    tool = ["openroad", "-no_splash", "-threads", "4", "-exit"] if kind == "routed" else ["sta", "-no_splash", "-exit"]
    if not run(tool + [os.path.join(SCRIPTS, "view_slacks.tcl")], log, environment):
        checks.fail(f"{kind} timing at {corner} with {os.path.basename(sdc)} did not finish, see {log}")
        return None, log
    slacks = read_slacks(output, checks)
    if kind == "routed":
        ROUTED[name] = slacks
    return slacks, log


def compare_slacks(label, reference, other, tolerance, excluded, checks):
    if reference is None or other is None:
        return
    offsets = []
    for port, values in sorted(reference.items()):
        if port in excluded:
            continue
        if port not in other:
            checks.fail(f"{label}: no slack for port {port}")
            return
        for column, expected, found in zip(SLACK_COLUMNS, values, other[port]):
            if (expected is None) != (found is None):
                offsets.append((float("inf"), port, column))
            elif expected is not None:
                offsets.append((abs(found - expected), port, column))
    offsets.sort(key=lambda offset: -offset[0])
    over = [offset for offset in offsets if offset[0] > tolerance]
    worst = ", ".join(f"{port} {column} {offset:.2f}" for offset, port, column in (over or offsets)[:3])
    checks.figure(f"views_{label}", not over,
                  f"{label}: {len(over)} of {len(offsets)} port slacks more than {tolerance:g} ps from the routed "
                  f"block (largest: {worst} ps)")


def model_wrapper(liberty, path):
    widths = {}
    directions = {}
    for name, direction in liberty_ports(liberty).items():
        base = name.split("[")[0]
        directions[base] = direction
        if "[" in name:
            widths[base] = max(widths.get(base, 0), int(name.split("[")[1][:-1]) + 1)
        else:
            widths.setdefault(base, 0)
    lines = [f"module dalea_ifs_model ({', '.join(sorted(directions))});"]
    for base in sorted(directions):
        bits = f"[{widths[base] - 1}:0] " if widths[base] else ""
        lines.append(f"  {directions[base]} {bits}{base};")
    lines.append(f"  dalea_ifs u_block ({', '.join(f'.{base}({base})' for base in sorted(directions))});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_liberty(views, work, args, checks):
    for corner in args.corners:
        lib = os.path.join(views, f"dalea_ifs_{corner}.lib")
        spef = os.path.join(views, f"dalea_ifs_{corner}.spef")
        sdc = os.path.join(views, f"dalea_ifs_func_{corner}.sdc")
        model_sdc = read(os.path.join(views, f"dalea_ifs_model_{corner}.sdc"), checks)
        if model_sdc is not None:
            checks.figure(f"views_model_driver_{corner}", "set_driving_cell" not in model_sdc,
                          f"dalea_ifs_model_{corner}.sdc, the SDC the {corner} model was written with, "
                          f"{'sets' if 'set_driving_cell' in model_sdc else 'sets no'} port driver")
        liberty = read(lib, checks)
        if liberty is None or not os.path.exists(sdc) or not os.path.exists(spef):
            checks.fail(f"{corner}: model, SPEF or functional SDC missing in {views}")
            continue
        wrapper = os.path.join(work, f"model_{corner}.v")
        model_wrapper(liberty, wrapper)
        early = os.path.join(views, f"dalea_ifs_{corner}_early.lib")
        if read(early, checks) is None:
            continue
        model, log = slack_session("model", corner, sdc, work, args, checks, view_lib=lib, view_lib_early=early,
                                   view_wrapper=wrapper)
        loaded = open(log).read() if os.path.exists(log) else ""
        errors = re.findall(r"^(?:Error|\[ERROR).*$", loaded, re.M)
        problems = [line for line in re.findall(r"^Warning.*$", loaded, re.M)
                    if os.path.basename(lib) in line or os.path.basename(early) in line]
        checks.figure(f"views_liberty_loads_{corner}", model is not None and not errors and not problems,
                      f"dalea_ifs_{corner}.lib and dalea_ifs_{corner}_early.lib load in OpenSTA"
                      + (f" ({(errors + problems)[0]})" if errors or problems else ""))
        if model is None:
            continue
        routed, _ = slack_session("routed", corner, os.path.join(ROOT, "constraints/func.sdc"), work, args, checks,
                                  view_odb=args.odb, view_spef=spef)
        compare_slacks(f"model_{corner}", routed, model, args.tolerance, MODEL_EXCLUDED, checks)


# MODE SDC
def check_sdc(views, work, args, checks):
    netlist = os.path.join(views, "dalea_ifs.v")
    for corner in args.corners:
        spef = os.path.join(views, f"dalea_ifs_{corner}.spef")
        for mode in args.modes:
            sdc = os.path.join(views, f"dalea_ifs_{mode}_{corner}.sdc")
            text = read(sdc, checks)
            if text is None:
                continue
            sourced = re.findall(r"^\s*source\s.*$", text, re.M)
            outside = re.findall(r"(/opt/\S+|\$::env\S*|at_mean_arrival|mean_clock_arrival)", text)
            checks.figure(f"views_sdc_closed_{mode}_{corner}", not sourced and not outside,
                          f"dalea_ifs_{mode}_{corner}.sdc stands alone"
                          + (f" ({(sourced + outside)[0]})" if sourced or outside else ""))
            slacks, log = slack_session("netlist", corner, sdc, work, args, checks, view_netlist=netlist,
                                        view_spef=spef)
            loaded = open(log).read() if os.path.exists(log) else ""
            start = loaded.find("READ_SDC ")
            reading = loaded[start:loaded.find("READ_SDC_DONE")] if start >= 0 else ""
            messages = re.findall(r"^(?:Warning|Error|\[WARNING|\[ERROR).*$", reading, re.M)
            checks.figure(f"views_sdc_reads_{mode}_{corner}", "READ_SDC_DONE" in loaded and not messages,
                          f"dalea_ifs_{mode}_{corner}.sdc reads against the netlist with "
                          f"{len(messages)} warnings or errors" + (f" ({messages[0]})" if messages else ""))
            if slacks is None:
                continue
            routed, _ = slack_session("routed", corner, os.path.join(ROOT, f"constraints/{mode}.sdc"), work, args,
                                      checks, view_odb=args.odb, view_spef=spef)
            compare_slacks(f"sdc_{mode}_{corner}", routed, slacks, args.sdc_tolerance, set(), checks)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the routed block.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True, help="the routed database the views were written from")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--only", default=",".join(CHECKS), help=f"some of {','.join(CHECKS)}")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps, model against routed block")
    parser.add_argument("--sdc-tolerance", type=float, default=0.5, help="ps, mode SDC against the committed one")
    parser.add_argument("--reuse", action="store_true", help="keep routed slacks newer than the database")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    checks = Checks("check_views", args.pending)
    os.makedirs(args.work, exist_ok=True)
    selected = args.only.split(",")
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")
    for name, known in [(name, CHECKS) for name in selected] + [(name, CORNERS) for name in args.corners] \
            + [(name, MODES) for name in args.modes]:
        if name not in known:
            checks.fail(f"unknown check, corner or mode {name}")
    if not os.path.isdir(args.views) or not os.path.exists(args.odb):
        checks.fail(f"{args.views} or {args.odb} does not exist")
    if checks.failures:
        checks.finish()

    if "ports" in selected:
        check_ports(args.views, checks)
    if "scan" in selected:
        check_scan(args.views, checks)
    if "outline" in selected:
        check_outline(args.views, checks)
    if "liberty" in selected:
        check_liberty(args.views, args.work, args, checks)
    if "sdc" in selected:
        check_sdc(args.views, args.work, args, checks)
    checks.finish()


if __name__ == "__main__":
    main()
