#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Layer RC of the platform (kohm/um, pF/um) and via resistance (kohm per cut)
PLATFORM_RC = {
    "M1": (7.04175e-02, 1e-10),
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def plain(name):
    return name.replace("\\", "")


# PATH REPORTS
PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$"
)
NET_LINE = re.compile(r"^\s*(\S+) \(net\)\s*$")


def read_paths(path):
    paths = []
    current = None
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "points": [], "capture": []}
            paths.append(current)
            section = "launch"
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif "data arrival time" in line and section == "launch":
            current["arrival"] = float(line.split()[0])
            section = "capture"
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
            section = None
        elif section:
            match = PIN_LINE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                current["points" if section == "launch" else "capture"].append(
                    {
                        "pin": plain(pin),
                        "cap": float(cap) if cap else None,
                        "slew": float(slew),
                        "delay": float(delay),
                        "time": float(time),
                        "output": cap is not None,
                    }
                )
                continue
            match = NET_LINE.match(line)
            if match and current["points" if section == "launch" else "capture"]:
                target = current["points" if section == "launch" else "capture"][-1]
                target["net"] = plain(match.group(1))
    if not paths or any("slack" not in item or "arrival" not in item for item in paths):
        sys.exit(f"{path}: no complete path read")
    for item in paths:
        item["end_pin"] = None
        for point in item["points"]:
            point.setdefault("net", None)
        if item["points"]:
            item["end_pin"] = item["points"][-1]["pin"]
    return paths


def data_stages(path):
    # Stages from the launch register's clock pin onwards: driver pin, its net, the load pin reached.
    points = path["points"]
    start = 0
    for index, point in enumerate(points):
        if point["pin"].endswith("/CLK") and index + 1 < len(points) and points[index + 1]["output"]:
            start = index
    stages = []
    for index in range(start, len(points) - 1):
        driver, load = points[index], points[index + 1]
        if driver["output"] and not load["output"]:
            stages.append(
                {
                    "net": driver.get("net"),
                    "driver": driver["pin"],
                    "cap": driver["cap"],
                    "wire_delay": load["delay"],
                    "load_slew": load["slew"],
                    "cell_delay": driver["delay"],
                }
            )
    launch = points[start]["time"] if points else 0.0
    return stages, launch


def read_ends(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(VIOLATED)", "(MET)"):
            slacks[plain(fields[0])] = float(fields[-2])
    if not slacks:
        sys.exit(f"{path}: no endpoint slack read")
    return slacks


# SPEF
def read_spef(path, wanted):
    opener = gzip.open if str(path).endswith(".gz") else open
    names = {}
    nets = {}
    divider = "/"
    scale_c = 1.0
    scale_r = 1.0
    current = None
    section = None
    with opener(path, "rt") as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = plain(names.get(key, key)).replace(divider, "/")
                if name in wanted:
                    current = nets.setdefault(name, {"total": float(total) * scale_c, "ground": 0.0,
                                                     "coupling": 0.0, "res": 0.0, "segments": 0})
                else:
                    current = None
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                section = None
            elif current is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CONN") or line.startswith("*END"):
                    section = None
                elif section == "cap":
                    parts = line.split()
                    if len(parts) == 3:
                        current["ground"] += float(parts[2]) * scale_c
                    elif len(parts) == 4:
                        current["coupling"] += float(parts[3]) * scale_c
                elif section == "res":
                    parts = line.split()
                    if len(parts) == 4:
                        current["res"] += float(parts[3]) * scale_r
                        current["segments"] += 1
    if wanted and not nets:
        sys.exit(f"{path}: none of {len(wanted)} nets found")
    return nets


def read_lengths(path):
    lengths = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            continue
        row = dict(zip(header, fields))
        lengths[plain(row["net"])] = {
            "total": float(row["total_wl"]),
            "vias": int(row["#vias"]),
            **{layer: float(row[f"{layer}_wl"]) for layer in LAYERS + ["M1"]},
        }
    if not lengths:
        sys.exit(f"{path}: no net length read")
    return lengths


def model_rc(length):
    cap = sum(PLATFORM_RC[layer][1] * length[layer] for layer in LAYERS + ["M1"])
    res = sum(PLATFORM_RC[layer][0] * length[layer] for layer in LAYERS + ["M1"])
    return cap, res * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="run folder of 5_1_grt")
    parser.add_argument("--extracted", required=True, help="run folder of 6_final with sign-off SPEF")
    parser.add_argument("--estimate-spef", required=True)
    parser.add_argument("--extracted-spef", required=True)
    parser.add_argument("--signoff-setup", help="sign-off slack list (endpoint, start, ns)")
    parser.add_argument("--signoff-hold")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--all-lengths", help="routed length by layer of every net (report_wire_length)")
    args = parser.parse_args()
    estimate = Path(args.estimate)
    extracted = Path(args.extracted)

    # CELLS
    cells = {}
    for run in (estimate, extracted):
        cells[run] = dict(plain(line).split() for line in (run / "cells.txt").read_text().splitlines())
    first, second = cells[estimate], cells[extracted]
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    changed = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    print(f"cells: {len(first)} at global route, {len(second)} final, {len(only_first)} only at global route, "
          f"{len(only_second)} only final, {len(changed)} with another master")
    for name in (only_first + only_second + changed)[:10]:
        print(f"  {name} {first.get(name)} {second.get(name)}")

    # ENDPOINT SLACK
    signoff = {}
    for side, listing in (("max", args.signoff_setup), ("min", args.signoff_hold)):
        if listing:
            for line in Path(listing).read_text().splitlines():
                end, start, slack = line.split("\t")
                signoff[(side, plain(end))] = float(slack) * 1e3
    for side, corner in (("max", "slow"), ("min", "fast")):
        ends_estimate = read_ends(estimate / f"ends_{side}_{corner}.rpt")
        ends_extracted = read_ends(extracted / f"ends_{side}_{corner}.rpt")
        common = [end for end in ends_extracted if end in ends_estimate]
        if not common:
            sys.exit(f"no common endpoints for {side} {corner}")
        delta = numpy.array([ends_extracted[end] - ends_estimate[end] for end in common])
        worst = min(ends_extracted, key=ends_extracted.get)
        print(f"\n{side} at {corner}: {len(common)} endpoints, extracted minus estimate: mean {delta.mean():.1f} ps, "
              f"median {numpy.median(delta):.1f}, min {delta.min():.1f}, max {delta.max():.1f}, std {delta.std():.1f}")
        top = sorted(common, key=ends_extracted.get)[:50]
        top_delta = numpy.array([ends_extracted[end] - ends_estimate[end] for end in top])
        print(f"  worst 50 by extracted slack: mean {top_delta.mean():.1f}, min {top_delta.min():.1f}, "
              f"max {top_delta.max():.1f}")
        print(f"  estimate worst {min(ends_estimate.values()):.1f}, extracted worst {ends_extracted[worst]:.1f} ({worst})")
        mismatch = [abs(ends_extracted[end] - signoff[(side, end)]) for end in common if (side, end) in signoff]
        if mismatch:
            print(f"  extracted here against sign-off: {len(mismatch)} endpoints, largest difference {max(mismatch):.1f} ps")
        for end in top[: args.rows]:
            reference = signoff.get((side, end))
            print(f"  {end:70s} est {ends_estimate[end]:8.1f} ext {ends_extracted[end]:8.1f} "
                  f"signoff {reference if reference is not None else float('nan'):8.1f}")

    # PATH STAGES
    nets = set()
    stage_rows = {}
    for side, corner in (("max", "slow"), ("min", "fast")):
        by_run = {}
        for run in (estimate, extracted):
            by_run[run] = {path.get("end"): path for path in read_paths(run / f"paths_{side}_{corner}.rpt")}
        rows = []
        summary = []
        for end, path_extracted in by_run[extracted].items():
            path_estimate = by_run[estimate].get(end)
            if path_estimate is None:
                continue
            stages_estimate, launch_estimate = data_stages(path_estimate)
            stages_extracted, launch_extracted = data_stages(path_extracted)
            wire_estimate = sum(stage["wire_delay"] for stage in stages_estimate)
            wire_extracted = sum(stage["wire_delay"] for stage in stages_extracted)
            cell_estimate = sum(stage["cell_delay"] for stage in stages_estimate)
            cell_extracted = sum(stage["cell_delay"] for stage in stages_extracted)
            capture_estimate = path_estimate["capture"][-1]["time"] if path_estimate["capture"] else 0.0
            capture_extracted = path_extracted["capture"][-1]["time"] if path_extracted["capture"] else 0.0
            summary.append((end, path_estimate["start"] == path_extracted["start"],
                            path_estimate["slack"], path_extracted["slack"],
                            launch_estimate, launch_extracted, capture_estimate, capture_extracted,
                            wire_estimate, wire_extracted, cell_estimate, cell_extracted))
            matched = {stage["net"]: stage for stage in stages_estimate}
            for stage in stages_extracted:
                other = matched.get(stage["net"])
                if other is None:
                    continue
                nets.add(stage["net"])
                rows.append((stage["net"], other, stage))
            for point in path_extracted["capture"]:
                if point.get("net"):
                    nets.add(point["net"])
        stage_rows[side] = rows
        table = numpy.array([row[2:] for row in summary])
        same_start = sum(1 for row in summary if row[1])
        print(f"\n{side} at {corner}: {len(summary)} full paths, {same_start} with the same startpoint")
        names = ["slack", "launch clock", "capture clock", "data wire delay", "data cell delay"]
        for index, name in enumerate(names):
            est, ext = table[:, 2 * index], table[:, 2 * index + 1]
            print(f"  {name:16s} est mean {est.mean():8.1f} ext mean {ext.mean():8.1f} "
                  f"ext-est mean {(ext - est).mean():7.1f} min {(ext - est).min():7.1f} max {(ext - est).max():7.1f}")

    # NET PARASITICS
    spef_estimate = read_spef(args.estimate_spef, nets)
    spef_extracted = read_spef(args.extracted_spef, nets)
    lengths_estimate = read_lengths(estimate / "length.csv") if (estimate / "length.csv").exists() else {}
    lengths_extracted = read_lengths(extracted / "length.csv")
    for side in ("max", "min"):
        rows = stage_rows[side]
        seen = {}
        for net, other, stage in rows:
            seen.setdefault(net, (other, stage))
        print(f"\n{side}: {len(seen)} data nets on the paths")
        ratio_cap, ratio_res, ratio_length, ratio_model, ratio_res_model = [], [], [], [], []
        table = []
        for net, (other, stage) in seen.items():
            est = spef_estimate.get(net)
            ext = spef_extracted.get(net)
            if not est or not ext or est["total"] <= 0.05 or ext["res"] <= 0 or est["res"] <= 0:
                continue
            ratio_cap.append(ext["total"] / est["total"])
            ratio_res.append(ext["res"] / est["res"])
            length_est = lengths_estimate.get(net)
            length_ext = lengths_extracted.get(net)
            if length_est and length_ext and length_est["total"] > 1 and length_ext["total"] > 1:
                ratio_length.append(length_ext["total"] / length_est["total"])
                model_cap, model_res = model_rc(length_ext)
                if model_cap > 0.05:
                    ratio_model.append(ext["total"] / model_cap)
                    ratio_res_model.append(ext["res"] / model_res)
            table.append((net, est["total"], ext["total"], est["res"], ext["res"],
                          other["wire_delay"], stage["wire_delay"], other["load_slew"], stage["load_slew"],
                          length_ext["total"] if length_ext else float("nan")))
        for name, values in (("C extracted/estimate", ratio_cap), ("R extracted/estimate", ratio_res),
                             ("length routed/global", ratio_length),
                             ("C extracted/layer model on routed length", ratio_model),
                             ("R extracted/layer model on routed length", ratio_res_model)):
            if values:
                values = numpy.array(values)
                print(f"  {name:42s} n {len(values):4d} median {numpy.median(values):5.2f} "
                      f"mean {values.mean():5.2f} p10 {numpy.percentile(values, 10):5.2f} "
                      f"p90 {numpy.percentile(values, 90):5.2f}")
        table.sort(key=lambda row: -(row[6] - row[5]))
        print("  net | C est fF | C ext fF | R est ohm | R ext ohm | wire delay est ps | ext ps | load slew est | ext | "
              "routed um")
        for row in table[: args.rows]:
            print("  " + " | ".join([row[0]] + [f"{value:.2f}" if isinstance(value, float) else str(value)
                                                for value in row[1:]]))

    # LAYER FIT
    # Extracted C and R against routed length by layer, by least squares over the path nets.
    rows = []
    for net, ext in spef_extracted.items():
        length = lengths_extracted.get(net)
        if length and length["total"] > 2:
            rows.append((net, ext, length))
    if len(rows) > 2 * len(LAYERS):
        matrix = numpy.array([[length[layer] for layer in LAYERS] for _, _, length in rows])
        caps = numpy.array([ext["total"] for _, ext, _ in rows])
        fit, *_ = numpy.linalg.lstsq(matrix, caps, rcond=None)
        print(f"\nlayer fit over {len(rows)} routed nets, extracted C per um against the platform's layer C")
        for layer, value in zip(LAYERS, fit):
            used = matrix[:, LAYERS.index(layer)].sum()
            print(f"  {layer} fit {value * 1e3:7.1f} aF/um platform {PLATFORM_RC[layer][1] * 1e3:7.1f} aF/um "
                  f"ratio {value / PLATFORM_RC[layer][1]:5.2f} over {used:8.0f} um")
        matrix_r = numpy.column_stack([matrix, [length["vias"] for _, _, length in rows]])
        resistances = numpy.array([ext["res"] for _, ext, _ in rows])
        fit_r, *_ = numpy.linalg.lstsq(matrix_r, resistances, rcond=None)
        print("  extracted R per um (ohm/um) against the platform's")
        for layer, value in zip(LAYERS, fit_r):
            print(f"  {layer} fit {value:7.2f} platform {PLATFORM_RC[layer][0] * 1e3:7.2f} "
                  f"ratio {value / (PLATFORM_RC[layer][0] * 1e3):5.2f}")
        print(f"  per via {fit_r[-1]:.2f} ohm")

    if args.all_lengths:
        layer_ratios(args.all_lengths, args.estimate_spef, args.extracted_spef)


def layer_ratios(length_file, estimate_spef, extracted_spef):
    # Every routed net of at least 5 um, grouped by the layer that carries 70% of its length or more
    lengths = read_lengths(length_file)
    wanted = {net for net, length in lengths.items() if length["total"] >= 5}
    estimate = read_spef(estimate_spef, wanted)
    extracted = read_spef(extracted_spef, wanted)
    groups = {}
    for net in wanted:
        est, ext, length = estimate.get(net), extracted.get(net), lengths[net]
        if not est or not ext or est["res"] <= 0 or ext["res"] <= 0:
            continue
        layer = max(LAYERS, key=lambda name: length[name])
        if length[layer] < 0.7 * length["total"]:
            layer = "mixed"
        model_cap, model_res = model_rc(length)
        model_res += length["vias"] * 17.2
        groups.setdefault(layer, []).append((ext["total"] / est["total"], ext["res"] / est["res"],
                                             ext["total"] / model_cap, ext["res"] / model_res,
                                             length["total"]))
        groups.setdefault("all", []).append(groups[layer][-1])
    print("\nall routed nets of 5 um or more, by the layer carrying 70% of the length")
    print("  layer | nets | C ext/est | R ext/est | C ext/layer model | R ext/layer model (medians)")
    for layer in LAYERS + ["mixed", "all"]:
        rows = numpy.array(groups.get(layer, []))
        if len(rows) == 0:
            continue
        medians = numpy.median(rows, axis=0)
        print(f"  {layer:5s} | {len(rows):6d} | {medians[0]:5.2f} | {medians[1]:5.2f} | {medians[2]:5.2f} | {medians[3]:5.2f}")
    rows = numpy.array(groups["all"])
    for low, high in ((5, 20), (20, 50), (50, 100), (100, 200), (200, 10000)):
        chosen = rows[(rows[:, 4] >= low) & (rows[:, 4] < high)]
        if len(chosen):
            medians = numpy.median(chosen, axis=0)
            print(f"  {low}-{high} um | {len(chosen):6d} | C ext/est {medians[0]:5.2f} | R ext/est {medians[1]:5.2f}")


if __name__ == "__main__":
    main()
