# Floorplan of pfu

import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# Library grids in um
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

# Targets of the floorplan
UTILIZATION = 0.52
ASPECT = 1.5
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_Y = 3 * ROW_HEIGHT
CALIBRATION_CHANNEL = 300.0
ROW_GAP = 60.0
BUFFER_CHANNEL = 110.0
MACRO_GAP = 5.0
HALO = 10.0
LEAST_CENTRE = 500.0
LEAST_NORTH_BAND = 200.0

SCAN_FLOP = "sg13g2_sdfrbpq_1"
PLAIN_FLOP = "sg13g2_dfrbpq_1"
COEFF_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Derive the outline and write the macro and pin placement")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um, which replaces the derived one")
    return parser.parse_args(sys.argv[1:])


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def microns(dbu_value, block):
    return dbu_value / block.getDbUnitsPerMicron()


def load_design(netlist):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
    tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    for master in (COEFF_MASTER, BANK_MASTER):
        tech.readLef(os.path.join(sram_views, "lef", master + ".lef"))
    design = Design(tech)
    design.readVerilog(netlist)
    design.link("pfu")
    return tech, design


def find_macro(macros, master, pattern):
    """The one macro of this master whose instance name matches the pattern."""
    found = [inst for inst in macros
             if inst.getMaster().getName() == master and re.fullmatch(pattern, inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} instances of {master} match {pattern}, expected 1")
    return found[0]


def pin_edge(master):
    """The edge (S or N) that holds the signal pins of a macro in R0."""
    height = master.getHeight()
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                edges.add("S" if box.yMin() < height / 2 else "N")
    if len(edges) != 1:
        sys.exit(f"floorplan: signal pins of {master.getName()} lie on {sorted(edges)}, expected one long edge")
    return edges.pop()


def orientation_facing(master, facing):
    """R0 or MX, whichever turns the pin edge towards the given side."""
    return "R0" if pin_edge(master) == facing else "MX"


def ports_matching(block, pattern):
    names = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    if not names:
        sys.exit(f"floorplan: no port matches {pattern}")
    return sorted(names, key=port_order)


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(names, low, high, pitch):
    """Centres of evenly spaced pins on the track grid between low and high."""
    step = (high - low) / len(names)
    if step < 2 * pitch:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.2f} and {high:.2f}")
    return [(name, snap_down(low + step * (index + 0.5), pitch)) for index, name in enumerate(names)]


def main():
    arguments = parse_arguments()
    tech, design = load_design(arguments.netlist)
    block = design.getBlock()
    masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}

    # Sum the cell and macro areas
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    flops = [inst for inst in cells if inst.getMaster().getName() == PLAIN_FLOP]
    area = lambda master: microns(master.getWidth(), block) * microns(master.getHeight(), block)
    cell_area = sum(area(inst.getMaster()) for inst in cells)
    scan_growth = len(flops) * (area(masters[SCAN_FLOP]) - area(masters[PLAIN_FLOP]))
    macro_area = sum(area(inst.getMaster()) for inst in macros)
    print(f"floorplan: {len(cells)} cells of {cell_area:.0f} um2, {len(flops)} of them flip-flops")
    print(f"floorplan: scan flip-flops add {scan_growth:.0f} um2, so cells take {cell_area + scan_growth:.0f} um2")
    print(f"floorplan: {len(macros)} macros of {macro_area:.0f} um2")
    if len(macros) != 12:
        sys.exit(f"floorplan: expected 12 macros, found {len(macros)}")

    # Derive the core from utilization and aspect ratio
    core_area = (cell_area + scan_growth + macro_area) / UTILIZATION
    core_width = snap_up(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap_up(core_width / ASPECT, ROW_HEIGHT)
    print(f"floorplan: core = ({cell_area + scan_growth:.0f} + {macro_area:.0f}) / {UTILIZATION} = {core_area:.0f} um2"
          f", {ASPECT}:1 gives {core_width:.2f} x {core_height:.2f} um")
    if arguments.core:
        core_width = snap_up(arguments.core[0], SITE_WIDTH)
        core_height = snap_up(arguments.core[1], ROW_HEIGHT)
        print(f"floorplan: outline fixed at {core_width:.2f} x {core_height:.2f} um")
    utilization = (cell_area + scan_growth + macro_area) / (core_width * core_height)
    print(f"floorplan: starting utilization {100 * utilization:.1f}%")

    die_width = core_width + 2 * CORE_MARGIN_X
    die_height = core_height + 2 * CORE_MARGIN_Y
    core_left, core_bottom = CORE_MARGIN_X, CORE_MARGIN_Y
    core_right, core_top = core_left + core_width, core_bottom + core_height

    # Find the macros of each camera by master and instance name
    placements = []
    for camera, side in (("a", "west"), ("b", "east")):
        coeff_even = find_macro(macros, COEFF_MASTER, rf"u_calibration_{camera}[./]u_coeff_even[./]u_sram")
        coeff_odd = find_macro(macros, COEFF_MASTER, rf"u_calibration_{camera}[./]u_coeff_odd[./]u_sram")
        bank0 = [find_macro(macros, BANK_MASTER, rf"u_buffer_{camera}[./]u_bank0_{parity}[./]u_sram")
                 for parity in ("even", "odd")]
        bank1 = [find_macro(macros, BANK_MASTER, rf"u_buffer_{camera}[./]u_bank1_{parity}[./]u_sram")
                 for parity in ("even", "odd")]

        # Stack the rows from the south, pins towards their channel
        coeff_height = microns(masters[COEFF_MASTER].getHeight(), block)
        bank_height = microns(masters[BANK_MASTER].getHeight(), block)
        row_1 = core_bottom
        row_2 = snap_up(row_1 + coeff_height + CALIBRATION_CHANNEL, ROW_HEIGHT)
        row_3 = snap_up(row_2 + coeff_height + ROW_GAP, ROW_HEIGHT)
        row_4 = snap_up(row_3 + bank_height + BUFFER_CHANNEL, ROW_HEIGHT)
        stack_top = row_4 + bank_height
        rows = ((row_1, [coeff_even], "N"), (row_2, [coeff_odd], "S"), (row_3, bank0, "N"), (row_4, bank1, "S"))

        # Put each row flush with the camera's own edge
        for y, row, facing in rows:
            x = core_left if side == "west" else core_right
            for inst in row:
                width = microns(inst.getMaster().getWidth(), block)
                if side == "east":
                    x -= width
                placements.append((inst, x, y, orientation_facing(inst.getMaster(), facing), width))
                x = x + width + MACRO_GAP if side == "west" else x - MACRO_GAP
        print(f"floorplan: camera {camera} rows at y = {row_1:.2f}, {row_2:.2f}, {row_3:.2f}, {row_4:.2f} um")

    # Check the channels that are left
    side_width = max(x + width - core_left for inst, x, y, orient, width in placements if x < core_left + core_width / 2)
    centre = core_width - 2 * side_width
    north_band = core_top - stack_top
    print(f"floorplan: centre column {centre:.2f} um wide, north band {north_band:.2f} um tall")
    if centre < LEAST_CENTRE or north_band < LEAST_NORTH_BAND:
        sys.exit("floorplan: the outline leaves too little room beside or above the macros")

    os.makedirs(arguments.out_dir, exist_ok=True)

    # Write the outline for the flow
    with open(os.path.join(arguments.out_dir, "outline.mk"), "w") as out:
        out.write("# Generated by flow/floorplan.py; do not edit\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}\n")

    # Write the macro placement and keep-outs
    with open(os.path.join(arguments.out_dir, "macros.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py; do not edit\n")
        for inst, x, y, orient, width in placements:
            height = microns(inst.getMaster().getHeight(), block)
            out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}}"
                      f" -orientation {orient} -exact\n")
            box = (max(core_left, x - HALO), max(core_bottom, y - HALO),
                   min(core_right, x + width + HALO), min(core_top, y + height + HALO))
            out.write("create_blockage -region {%.3f %.3f %.3f %.3f}\n" % box)

    # Place the pins by interface
    channel_low = core_bottom + microns(masters[COEFF_MASTER].getHeight(), block) + HALO
    channel_high = channel_low + CALIBRATION_CHANNEL - 2 * HALO
    middle = die_width / 2
    groups = [
        ("left", "Metal3", ports_matching(block, r"cam_a_.*"), channel_low, channel_high),
        ("right", "Metal3", ports_matching(block, r"cam_b_.*"), channel_low, channel_high),
        ("top", "Metal2", ports_matching(block, r"(out_|reg_).*"), middle - 400.0, middle + 400.0),
        ("bottom", "Metal2", ports_matching(block, r"clk|rst_n|scan_.*|test_mode"), middle - 100.0, middle + 100.0),
    ]
    with open(os.path.join(arguments.out_dir, "pins.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py; do not edit\n")
        for edge, layer, names, low, high in groups:
            pitch = TRACK_Y if edge in ("left", "right") else TRACK_X
            for name, along in spread(names, low, high, pitch):
                x, y = {"left": (0.0, along), "right": (die_width, along),
                        "top": (along, die_height), "bottom": (along, 0.0)}[edge]
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                          " -force_to_die_boundary\n")
            print(f"floorplan: {len(names)} pins on the {edge} edge from {low:.2f} to {high:.2f} um")
    placed = sum(len(group[2]) for group in groups)
    if placed != len(block.getBTerms()):
        sys.exit(f"floorplan: {len(block.getBTerms())} ports, but {placed} have a place")


main()
