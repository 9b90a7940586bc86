# Floorplan and scan check

import os
import re
import sys

from openroad import Design, Tech

# Targets
UTILIZATION_RANGE = (0.50, 0.62)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
HALO = 10.0
CHAINS = 8
REGISTER_CHAIN = 7
FANOUT_LIMIT = 8
TOP_SIGNAL_LAYER = "Metal5"
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")

PIN_SIDES = [
    (r"cam_a_.*", "west"),
    (r"cam_b_.*", "east"),
    (r"(out|reg)_.*", "north"),
    (r"clk|rst_n|scan_.*|test_mode", "south"),
]

# Facing of each macro's pin edge, by instance name
MACRO_FACING = [
    (r"u_calibration_[ab][./]u_coeff_even[./]u_sram", "north"),
    (r"u_calibration_[ab][./]u_coeff_odd[./]u_sram", "south"),
    (r"u_buffer_[ab][./]u_bank0_(even|odd)[./]u_sram", "north"),
    (r"u_buffer_[ab][./]u_bank1_(even|odd)[./]u_sram", "south"),
]

misses = []


def miss(text):
    misses.append(text)
    print(f"floorplan check: MISS {text}")


def note(text):
    print(f"floorplan check: {text}")


def flow_setting(name):
    text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")).read()
    match = re.search(rf"^export {name}\s*\??=\s*(.*)$", text, re.M)
    return match.group(1).strip() if match else None


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
    tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"):
        tech.readLef(os.path.join(sram_views, "lef", master + ".lef"))
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through_gates=False):
    """The port that drives a net through buffers (and clock gates if asked)."""
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        output = driver(net)
        if output is None:
            return None
        master = output.getInst().getMaster().getName()
        if PASS_THROUGH.match(master) or master.startswith("sg13g2_inv"):
            net = output.getInst().findITerm("A").getNet()
        elif through_gates and master == "sg13g2_slgcp_1":
            net = output.getInst().findITerm("CLK").getNet()
        else:
            return None
    return None


def scan_loads(net, depth=0):
    """Scan data pins and ports that a net reaches through buffers."""
    found = []
    if net is None or depth > 8:
        return found
    found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if inst.getMaster().getName() in SCAN_FLOPS and name == "SCD":
            found.append(("flop", inst))
        elif PASS_THROUGH.match(inst.getMaster().getName()):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            found += scan_loads(output.getNet(), depth + 1)
    return found


def main():
    tech, design = load(sys.argv[1])
    block = design.getBlock()
    microns = lambda value: value / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = block.getInsts()
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]

    # Utilization and aspect ratio
    area = lambda inst: microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
    core_area = microns(core.dx()) * microns(core.dy())
    utilization = (sum(map(area, cells)) + sum(map(area, macros))) / core_area
    aspect = core.dx() / core.dy()
    note(f"core {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        miss(f"utilization {100 * utilization:.1f}% lies outside {UTILIZATION_RANGE}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        miss(f"aspect ratio {aspect:.3f} is not {ASPECT}")

    # Macros: count, orientation by pin edge, flush with the camera's edge
    if len(macros) != 12:
        miss(f"{len(macros)} macros, expected 12")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        pins = [geometry for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"
                for mpin in mterm.getMPins() for geometry in mpin.getGeometry()]
        low_pins = all(geometry.yMin() < inst.getMaster().getHeight() / 2 for geometry in pins)
        flipped = inst.getOrient() in ("MX", "R180")
        facing = "south" if low_pins != flipped else "north"
        wanted = next((side for pattern, side in MACRO_FACING if re.fullmatch(pattern, name)), None)
        if wanted is None:
            miss(f"macro {name} has no place in the plan")
        elif facing != wanted:
            miss(f"macro {name} ({inst.getOrient()}) faces {facing}, expected {wanted}")
        camera = "a" if re.match(r"u_(calibration|buffer)_a", name) else "b"
        if camera == "a" and box.xMin() != core.xMin() and not any(
                other.getBBox().xMax() <= box.xMin() and other.getBBox().yMin() == box.yMin() for other in macros):
            miss(f"macro {name} is not flush with the west edge")
        if camera == "b" and box.xMax() != core.xMax() and not any(
                other.getBBox().xMin() >= box.xMax() and other.getBBox().yMin() == box.yMin() for other in macros):
            miss(f"macro {name} is not flush with the east edge")

    # Keep-outs: no cell within the halo of a macro
    halo = int(HALO * block.getDbUnitsPerMicron()) - 1
    intruders = 0
    for inst in cells:
        cell_box = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo and
                    cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo):
                intruders += 1
                if intruders <= 5:
                    miss(f"cell {inst.getName()} lies within {HALO} um of {macro.getName()}")
    note(f"{intruders} cells inside the macro keep-outs")

    # Pin sides
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        side = {box.xMin() == die.xMin(): "west", box.xMax() == die.xMax(): "east",
                box.yMax() == die.yMax(): "north", box.yMin() == die.yMin(): "south"}.get(True)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, bterm.getName())), None)
        if side != wanted:
            miss(f"pin {bterm.getName()} lies on the {side} edge, expected {wanted}")

    # Supply pins on TopMetal1, nothing on TopMetal2
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                via = wire.getTechVia() or wire.getBlockVia() if wire.isVia() else None
                layer = via.getTopLayer() if via else wire.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    miss(f"supply {net.getName()} has a shape on TopMetal2")
                    break
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()}
        if layers != {"TopMetal1"}:
            miss(f"supply pin {name} lies on {sorted(layers)}, expected TopMetal1")

    # Routing layers in the settings and in the wires
    if flow_setting("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        miss(f"MAX_ROUTING_LAYER is {flow_setting('MAX_ROUTING_LAYER')}, expected {TOP_SIGNAL_LAYER}")
    fastroute = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "fastroute.tcl")).read()
    if not re.search(rf"-signal Metal\d-{TOP_SIGNAL_LAYER}\b", fastroute):
        miss("the global router's signal layers do not end at Metal5")
    top_level = block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer in {shape.getTechLayer() for shape in net.getWire().getGeometries() if shape.getTechLayer()}:
            if layer.getRoutingLevel() > top_level:
                miss(f"net {net.getName()} is routed on {layer.getName()}")
                break

    # Scan chains from scan_in to scan_out
    flops = [inst for inst in insts if inst.getMaster().getName() in SCAN_FLOPS]
    plain = [inst.getName() for inst in insts if re.match(r"sg13g2_(dfrbp|dlh|dll)", inst.getMaster().getName())]
    if plain:
        miss(f"{len(plain)} registers are no scan flip-flops, such as {plain[0]}")
    first_stage = re.compile(flow_setting("SCAN_FIRST_STAGE_PATTERN") or "^$")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        loads = scan_loads(port.getNet()) if port else []
        clocks = set()
        length = 0
        inst = None
        while True:
            flop_loads = [item for kind, item in loads if kind == "flop"]
            port_loads = [item for kind, item in loads if kind == "port"]
            if len(flop_loads) == 1 and flop_loads[0].getName() not in seen:
                inst = flop_loads[0]
                seen.add(inst.getName())
                length += 1
                clocks.add(source_port(inst.findITerm("CLK").getNet(), through_gates=True))
                loads = scan_loads(inst.findITerm("Q").getNet())
                continue
            break
        scan_ports = [name for name in port_loads if name.startswith("scan_out")]
        if scan_ports != [f"scan_out[{chain}]"]:
            miss(f"chain {chain} does not end on scan_out[{chain}] after {length} flip-flops")
        wanted = {"reg_clk"} if chain == REGISTER_CHAIN else {"clk"}
        if clocks != wanted:
            miss(f"chain {chain} runs on {sorted(map(str, clocks))}, expected {sorted(wanted)}")
        if inst is not None and first_stage.search(inst.getName()):
            miss(f"chain {chain} ends on the synchronizer first stage {inst.getName()}")
        lengths.append(length)
    note(f"chain lengths {lengths}")
    if len(seen) != len(flops):
        miss(f"{len(flops) - len(seen)} of {len(flops)} scan flip-flops are on no chain")
    core_lengths = [length for chain, length in enumerate(lengths) if chain != REGISTER_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > 2:
        miss(f"clk chains differ in length by {max(core_lengths) - min(core_lengths)}")

    # Scan enable: every SCE from scan_en through a buffer tree
    scan_enable = [inst.getName() for inst in flops if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    if scan_enable:
        miss(f"{len(scan_enable)} scan enables do not come from scan_en, such as {scan_enable[0]}")
    tree = [inst.findITerm("SCE").getNet() for inst in flops]
    wide = {net.getName() for net in tree if len([term for term in net.getITerms() if not term.isOutputSignal()]) > FANOUT_LIMIT}
    if wide:
        miss(f"{len(wide)} scan enable nets drive over {FANOUT_LIMIT} pins, such as {sorted(wide)[0]}")

    note(f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
