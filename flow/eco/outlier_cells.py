#!/usr/bin/env python3
# Outlier column patch netlist
#
# Writes the patch logic of flow/eco/outlier_patch.sv for one camera as a
# gate netlist, mapped by hand for the fewest cells, since every cell that the
# ECO adds counts against its limit. make proves the netlist equal to the
# module before the layout takes it.

import sys

# L at the start of a profile, in 21 bits
START_X = (1 << 21) - 1056
FANOUT = 8


class Netlist:
    def __init__(self):
        self.cells = []
        self.count = {}

    def cell(self, master, output, pins, name=None):
        """Add a cell and return its output net."""
        prefix = name or master.replace("sg13g2_", "").split("_")[0]
        index = self.count.get(prefix, 0)
        self.count[prefix] = index + 1
        out_pin, out_net = output
        self.cells.append([f"sg13g2_{master}", f"{prefix}_{index}", dict(pins, **{out_pin: out_net})])
        return out_net

    def loads(self, net):
        return [(cell, pin) for cell in self.cells for pin, other in cell[2].items()
                if other == net and pin not in ("X", "Y", "L_HI", "L_LO")]

    def buffer(self, net, room, master="buf_2", name="buffer"):
        """Move loads behind buffers until the net itself has at most room pins."""
        loads = self.loads(net)
        if len(loads) <= room:
            return
        buffers = -(-(len(loads) - room) // (FANOUT - 1))
        if buffers > room:
            # One trunk buffer takes all the loads, and its net is buffered in turn
            trunk = f"{net.replace('[', '_').rstrip(']')}_trunk"
            for cell, pin in loads:
                cell[2][pin] = trunk
            self.cell("buf_4", ("X", trunk), {"A": net}, name=name)
            self.buffer(trunk, FANOUT, master, name)
            return
        kept = max(0, len(loads) - FANOUT * buffers)
        spread = loads[kept:]
        for number in range(buffers):
            copy = f"{net.replace('[', '_').rstrip(']')}_buffered_{number}"
            for cell, pin in spread[number::buffers]:
                cell[2][pin] = copy
            self.cell(master, ("X", copy), {"A": net}, name=name)


def build():
    net = Netlist()

    # Take back the count of a discarded column
    for bit in range(10):
        net.cell("mux4_1", ("X", f"stage_count[{bit}]"),
                 {"A0": f"entry_count[{bit}]", "A1": f"entry_count[{bit}]", "A2": f"even_entry[{bit}]",
                  "A3": f"odd_entry[{bit}]", "S0": "fill_bank", "S1": "undo"})
    net.cell("nor2b_1", ("Y", "stage_count[10]"), {"A": "undo", "B_N": "entry_count[10]"})

    # Keep L and the count's low bits from before each column
    # Column 0 starts from L = -1,056, which the ties give. first_valid_n is
    # low when a valid column 0 arrives, and the base drives it.
    net.cell("tiehi", ("L_HI", "start_high_0"), {}, name="tie_high")
    net.cell("tiehi", ("L_HI", "start_high_1"), {}, name="tie_high")
    net.cell("tielo", ("L_LO", "start_low"), {}, name="tie_low")
    high_loads = 0
    for bit in range(21):
        if START_X >> bit & 1:
            start = f"start_high_{high_loads // FANOUT}"
            high_loads += 1
        else:
            start = "start_low"
        net.cell("mux4_1", ("X", f"held_x_next[{bit}]"),
                 {"A0": f"held_x[{bit}]", "A1": start, "A2": f"held_x[{bit}]", "A3": f"last_x[{bit}]",
                  "S0": "point_valid", "S1": "first_valid_n"}, name="hold")
    for bit in range(2):
        net.cell("and2_1", ("X", f"previous_low_{bit}"), {"A": "first_valid_n", "B": f"stage_count[{bit}]"})
        net.cell("mux2_1", ("X", f"held_low_next[{bit}]"),
                 {"A0": f"held_low[{bit}]", "A1": f"previous_low_{bit}", "S": "point_valid"})

    # Compare the held column's rise with MAX_GAP
    # Each bit that differs decides, from the low bit up. These cells lie off
    # the late paths, so the layout may take free spares for them.
    for bit in range(11):
        net.cell("mux2_1", ("X", f"held_rise_{bit}"),
                 {"A0": f"even_rise[{bit}]", "A1": f"odd_rise[{bit}]", "S": "held_low[0]"}, name="compare")
    above = net.cell("nor2b_1", ("Y", "above_0"), {"A": "max_gap[0]", "B_N": "held_rise_0"})
    for bit in range(1, 11):
        differs = net.cell("xor2_1", ("X", f"rise_differs_{bit}"), {"A": f"held_rise_{bit}", "B": f"max_gap[{bit}]"},
                           name="compare")
        above = net.cell("mux2_1", ("X", f"above_{bit}"), {"A0": above, "A1": f"held_rise_{bit}", "S": differs},
                         name="compare")
    net.cell("nor2b_1", ("Y", "rise_above"), {"A": "max_gap[11]", "B_N": above})

    # Judge the column stored last
    # mark_next comes late, so it enters last. The cells that judge are named
    # judge and the cells after mark_next late, and the layout places both
    # first.
    for bit in range(2):
        net.cell("xor2_1", ("X", f"count_moved_{bit}"), {"A": f"stage_count[{bit}]", "B": f"held_low[{bit}]"},
                 name="judge")
    net.cell("or2_1", ("X", "held_stored"), {"A": "count_moved_0", "B": "count_moved_1"}, name="judge")
    net.cell("xnor2_1", ("Y", "held_filler"), {"A": "stage_count[0]", "B": "held_low[0]"}, name="judge")
    net.cell("or2_1", ("X", "held_jump"), {"A": "held_filler", "B": "rise_above"}, name="judge")
    net.cell("or4_1", ("X", "column_valid"),
             {"A": "point_confidence[0]", "B": "point_confidence[1]", "C": "point_confidence[2]",
              "D": "point_confidence[3]"})
    net.cell("and3_1", ("X", "held_case"), {"A": "held_stored", "B": "held_jump", "C": "column_valid"},
             name="judge")
    net.cell("nor2_1", ("Y", "unmarked"), {"A": "gap_mark", "B": "undo"}, name="judge")
    # Synthesis gated the gap mark's clock with point_valid, so its data input,
    # mark_next, is not held between columns, and point_valid joins here.
    net.cell("and4_1", ("X", "ready"), {"A": "held_case", "B": "unmarked", "C": "first_valid_n", "D": "point_valid"},
             name="judge")
    net.cell("nand2_2", ("Y", "keep"), {"A": "ready", "B": "mark_next"}, name="late")
    net.cell("a21o_2", ("X", "x_gate"), {"A1": "ready", "A2": "mark_next", "B1": "x_update"}, name="late")

    # Put L back at once, with its clock gates opened, and take the count back in the next cycle
    # The selects of L's multiplexers are inverted, since a NAND gate is the
    # fastest way from the late decision to them.
    for bit in range(21):
        net.cell("mux2_1", ("X", f"patched_x_next[{bit}]"),
                 {"A0": f"held_x[{bit}]", "A1": f"last_x_next[{bit}]", "S": "keep"}, name="late")
    net.cell("mux2_1", ("X", "undo_next"), {"A0": "undo", "A1": "discard", "S": "point_valid"}, name="late")

    # Buffer the wide nets
    # undo also carries its flip-flop's scan link, held_low[0] starts the
    # comparator's path and keeps few loads, and base nets take only two pins
    # more, or one trunk buffer where more buffers are needed.
    for name, room in (("undo", FANOUT - 1), ("first_valid_n", 2), ("held_low[0]", 3),
                       ("fill_bank", 2), ("point_valid", 2)):
        net.buffer(name, room)
    net.buffer("keep", 3, master="buf_8", name="late")

    # Take the decision for the take-back flag straight from the NAND gate
    net.cell("inv_1", ("Y", "discard"), {"A": "keep"}, name="late")

    return net


PORTS = [
    ("input", None, "point_valid"), ("input", None, "first_valid_n"),
    ("input", 3, "point_confidence"), ("input", 11, "max_gap"), ("input", 20, "last_x"),
    ("input", 20, "last_x_next"), ("input", None, "x_update"), ("input", 10, "entry_count"),
    ("input", None, "gap_mark"),
    ("input", None, "mark_next"), ("input", 9, "even_entry"), ("input", 9, "odd_entry"),
    ("input", None, "fill_bank"), ("input", 10, "even_rise"), ("input", 10, "odd_rise"),
    ("input", 20, "held_x"), ("input", 1, "held_low"), ("input", None, "undo"),
    ("output", 20, "patched_x_next"), ("output", 10, "stage_count"), ("output", 20, "held_x_next"),
    ("output", 1, "held_low_next"), ("output", None, "undo_next"), ("output", None, "x_gate"),
]


def main():
    path = sys.argv[1]
    net = build()
    ports = {name for _, _, name in PORTS}
    wires = sorted({other for cell in net.cells for other in cell[2].values()
                    if other.split("[")[0] not in ports})
    lines = ["// Generated by flow/eco/outlier_cells.py: the outlier column patch, mapped by hand",
             f"module outlier_patch({', '.join(name for _, _, name in PORTS)});"]
    for direction, high, name in PORTS:
        lines.append(f"  {direction} {f'[{high}:0] ' if high is not None else ''}{name};")
    lines += [f"  wire {wire};" for wire in wires]
    for master, name, pins in net.cells:
        connections = ", ".join(f".{pin}({other})" for pin, other in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")

    # Report the size and the widest net
    widest = max((len(net.loads(other)), other) for cell in net.cells for other in cell[2].values())
    print(f"outlier_cells: {len(net.cells)} cells written to {path}, widest net {widest[1]} with {widest[0]} loads")


if __name__ == "__main__":
    main()
