#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

# GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um. Macro origins on this step keep the
# macros on the row grid and their M4 pins on track.
MACRO_STEP = 2.16
DIE_MARGIN = 2.16

# OUTLINE
# The core was sized at RTL freeze from 89,667 cells at 54% utilization and an aspect of 1.4, and
# stays fixed, so that a later RTL change cannot move the block's outline.
CORE_WIDTH = 198.72
CORE_HEIGHT = 140.40

# DATA FLOW
HPASS_CHANNEL = 28.0        # between the reference banks and the h-pass banks
SRC_PINS_FROM = 4.0         # east of u_hpass_bank0
SRC_PINS_SPAN = 36.0
REF_PINS_SPAN = 30.0
RES_PINS_SPAN = 24.0        # between the winner memories
SOUTH_PINS_SPAN = 24.0
CLUSTER_DENSITY = 0.50      # placement density inside the centre cluster's fence

MACRO_KINDS = ("fakeram7_128x64", "fakeregfile_64x64")
CLUSTER_UNITS = ("u_forward", "u_regfile")


@dataclass
class Macro:
    name: str
    width: float
    height: float
    pin_edge: str


@dataclass
class Synthesis:
    cell_count: int
    cell_area: float
    flop_counts: dict
    macro_counts: dict
    unit_areas: dict


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def read_lef(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())

    # Pin edge: the side that every signal pin touches
    edges = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if x1 == 0.0:
                edges.add("west")
            elif abs(x2 - width) < 1e-6:
                edges.add("east")
            elif y1 == 0.0:
                edges.add("south")
            else:
                edges.add("north")
    if len(edges) != 1:
        sys.exit(f"{name}: signal pins on {sorted(edges)}, expected one edge")
    return Macro(name, width, height, edges.pop())


def read_liberty_areas(path):
    text = Path(path).read_text()
    return {match.group(1): float(match.group(2))
            for match in re.finditer(r"cell\s*\((\S+?)\)\s*\{\s*area\s*:\s*([\d.]+)", text)}


def read_synthesis(stat_path):
    text = Path(stat_path).read_text()
    hierarchy = text[text.index("=== design hierarchy ==="):]
    top_area = float(re.search(r"Chip area for top module '\\\S+': ([\d.]+)", hierarchy).group(1))

    cell_count = 0
    flop_counts = {}
    macro_counts = {}
    macro_area = 0.0
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", hierarchy, re.M):
        if cell in MACRO_KINDS:
            macro_counts[cell] = int(count)
            macro_area += float(area)
        elif "_ASAP7_75t_" in cell:
            cell_count += int(count)
            if cell.startswith("DFF"):
                flop_counts[cell] = int(count)

    # Slang names each module after its instance path, so a unit's area is the sum over its path.
    unit_areas = {}
    for path, area in re.findall(r"Chip area for module '\\\S+?\$dalea_ifs\.(\S+)': ([\d.]+)", text):
        unit = path.split(".")[0]
        unit_areas[unit] = unit_areas.get(unit, 0.0) + float(area)

    return Synthesis(cell_count, top_area - macro_area, flop_counts, macro_counts, unit_areas)


def scan_area(synthesis, liberty_areas):
    added = 0.0
    for cell, count in synthesis.flop_counts.items():
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
        if not match:
            sys.exit(f"{cell} has no scan twin")
        drive, vt = match.groups()
        scan_cell = f"SDFHx{drive}_ASAP7_75t_{vt}"
        added += count * (liberty_areas[scan_cell] - liberty_areas[cell])
    return added


def plan(macros, synthesis, liberty_areas):
    macro_area = sum(macros[kind].width * macros[kind].height * count
                     for kind, count in synthesis.macro_counts.items())
    cell_area = synthesis.cell_area + scan_area(synthesis, liberty_areas)

    # CORE
    width = CORE_WIDTH
    height = CORE_HEIGHT
    core = (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + width, DIE_MARGIN + height)
    die = (0.0, 0.0, core[2] + DIE_MARGIN, core[3] + DIE_MARGIN)
    x0, y0, x1, y1 = core

    # MACROS
    ram = macros["fakeram7_128x64"]
    regfile = macros["fakeregfile_64x64"]
    north_y = y1 - ram.height
    hpass_x = x0 + snap_near(ram.width + HPASS_CHANNEL, SITE_WIDTH)
    east_x = x0 + snap_down(width - regfile.width, SITE_WIDTH)
    middle_y = y0 + snap_near(height / 2, MACRO_STEP)
    res_half = snap_up(RES_PINS_SPAN / 2, MACRO_STEP)

    # The forward transform, quantizer and register file (u_forward, u_regfile) form the cluster on
    # the centre line. The delay memory sits on its east boundary, with the inverse path beyond it.
    regfile_share = synthesis.unit_areas.get("u_regfile", 0.0) / synthesis.cell_area
    cluster_share = sum(synthesis.unit_areas.get(unit, 0.0) for unit in CLUSTER_UNITS) / synthesis.cell_area
    cluster_east = x0 + width * (0.5 + cluster_share / 2)
    delay_x = x0 + snap_near(cluster_east - x0 - regfile.width / 2, SITE_WIDTH)

    placements = [
        ("u_ref_bank0", ram, x0, north_y, "MY"),
        ("u_ref_bank1", ram, x0, y0, "MY"),
        ("u_hpass_bank0", ram, hpass_x, north_y, "R0"),
        ("u_hpass_bank1", ram, hpass_x, y0, "R0"),
        ("u_delay_mem", regfile, delay_x, y0, "R0"),
        ("u_level_mem", regfile, east_x, middle_y + res_half, "R0"),
        ("u_recon_mem", regfile, east_x, middle_y - res_half - snap_up(regfile.height, MACRO_STEP), "R0"),
    ]

    # PINS
    centre_y = (y0 + y1) / 2
    src_from = hpass_x + ram.width + SRC_PINS_FROM
    south_from = hpass_x + ram.width + 2.0
    south_to = min(delay_x - 2.0, south_from + SOUTH_PINS_SPAN)
    pins = [
        ("west", "ref_*", "left", centre_y - REF_PINS_SPAN / 2, centre_y + REF_PINS_SPAN / 2),
        ("north", "src_*", "top", src_from, src_from + SRC_PINS_SPAN),
        ("east", "res_*", "right", middle_y - res_half + 1.0, middle_y + res_half - 1.0),
        ("south", "clk rst_n scan_en test_mode scan_in* scan_out*", "bottom", south_from, south_to),
    ]

    # FENCES
    # The cluster fills a box of the core's shape on the centre point at CLUSTER_DENSITY.
    fence_area = cluster_share * cell_area / CLUSTER_DENSITY
    fence_height = snap_near(math.sqrt(fence_area * CORE_HEIGHT / CORE_WIDTH), MACRO_STEP)
    fence_width = snap_near(fence_area / fence_height, SITE_WIDTH)
    centre_x = snap_near((x0 + x1) / 2, SITE_WIDTH)
    centre_y = snap_near(centre_y, ROW_HEIGHT)
    cluster_fence = (centre_x - fence_width / 2, centre_y - fence_height / 2,
                     centre_x + fence_width / 2, centre_y + fence_height / 2)

    return {
        "die": die,
        "core": core,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "utilization": (cell_area + macro_area) / (width * height),
        "placements": placements,
        "pins": pins,
        "fences": [("centre_cluster", CLUSTER_UNITS, cluster_fence)],
        "regfile_share": regfile_share,
        "cluster_share": cluster_share,
    }


def fmt(values):
    return " ".join(f"{value:.3f}" for value in values)


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def write_outline(out, layout):
    text = (f"export DIE_AREA  = {fmt(layout['die'])}\n"
            f"export CORE_AREA = {fmt(layout['core'])}\n")
    write_if_changed(out / "outline.mk", text)


def write_macros(out, layout, macros):
    lines = [
        "proc find_macro {unit master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [string match \"*$unit/u_macro\" [$inst getName]]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 901 \"$unit: [llength $found] instances of $master\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "# MACROS",
    ]
    for unit, macro, x, y, orient in layout["placements"]:
        facing = macro.pin_edge if orient == "R0" else {"west": "east", "east": "west"}[macro.pin_edge]
        lines.append(f"# {unit}, pins facing {facing}")
        lines.append(f"set inst [find_macro {unit} {macro.name}]")
        lines.append(f"place_macro -macro_name [$inst getName] -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
        lines.append("$inst setPlacementStatus FIRM")
        lines.append("")

    lines += [
        "# FENCES",
        "# A fence holds its units' cells inside its box through global placement and keeps other cells",
        f"# out, which gives the centre cluster its {CLUSTER_DENSITY:.0%} density and the register file's read",
        "# buses room. The fences are released before detailed placement.",
        "proc fence {name units box} {",
        "  set block [ord::get_db_block]",
        "  set region [odb::dbRegion_create $block $name]",
        "  $region setRegionType INCLUSIVE",
        "  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]",
        "  set group [odb::dbGroup_create $region $name]",
        "  foreach inst [$block getInsts] {",
        "    if {[lsearch -exact $units [lindex [split [$inst getName] /] 0]] >= 0} {",
        "      $group addInst $inst",
        "      $region addInst $inst",
        "    }",
        "  }",
        "  puts \"Fence $name: [llength [$region getRegionInsts]] instances\"",
        "}",
        "",
    ]
    for name, units, box in layout["fences"]:
        lines.append(f"fence {name} {{{' '.join(units)}}} {{{fmt(box)}}}")
    lines.append("")
    write_if_changed(out / "macros.tcl", "\n".join(lines))


def write_pins(out, layout):
    lines = []
    for edge, names, side, start, end in layout["pins"]:
        lines.append(f"# {edge.upper()}")
        lines.append(f"set_io_pin_constraint -pin_names [get_ports {{{names}}}] -region {side}:{start:.3f}-{end:.3f}")
        lines.append("")
    write_if_changed(out / "pins.tcl", "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the dalea_ifs floorplan for the synthesized netlist.")
    parser.add_argument("--stat", required=True, help="Yosys statistics of the synthesized design")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder for outline.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    platform = Path(args.platform)
    macros = {kind: read_lef(platform / "lef" / f"{kind}.lef") for kind in MACRO_KINDS}
    liberty_areas = read_liberty_areas(platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    liberty_areas.update(read_liberty_areas(platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"))
    synthesis = read_synthesis(args.stat)
    layout = plan(macros, synthesis, liberty_areas)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_outline(out, layout)
    write_macros(out, layout, macros)
    write_pins(out, layout)

    x0, y0, x1, y1 = layout["core"]
    print(f"cells {synthesis.cell_count}, cell area with scan {layout['cell_area']:.1f} um2, "
          f"macros {layout['macro_area']:.1f} um2")
    print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, utilization {layout['utilization']:.1%}, "
          f"register file {layout['regfile_share']:.1%} and cluster {layout['cluster_share']:.1%} of cell area")


if __name__ == "__main__":
    main()
