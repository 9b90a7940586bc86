#!/usr/bin/env python3
# Patch netlist to Tcl

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_path")
    parser.add_argument("tcl_path")
    parser.add_argument("--types", required=True, help="spare places, whose types the patch may use")
    parser.add_argument("--expect", type=int, help="fail unless the patch has this many cells")
    args = parser.parse_args()
    netlist_path, tcl_path = args.netlist_path, args.tcl_path
    types = set(re.findall(r"^(sg13g2_\w+),", open(args.types).read(), flags=re.M))
    text = re.sub(r"/\*.*?\*/", "", open(netlist_path).read(), flags=re.S)

    # Read the ports and the cell instances
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M)
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S)
    assigns = re.findall(r"^\s*assign\b", text, flags=re.M)
    if assigns:
        sys.exit("patch_cells: the patch netlist has assign statements, which the layout cannot take")
    if not cells:
        sys.exit(f"patch_cells: no cells in {netlist_path}")

    # Hold the patch to its expected size
    if args.expect is not None and len(cells) != args.expect:
        sys.exit(f"patch_cells: {len(cells)} cells in {netlist_path}, expected {args.expect}")

    # Keep to the spare types
    foreign = sorted({master for master, name, body in cells} - types)
    if foreign:
        sys.exit(f"patch_cells: the patch uses {', '.join(foreign)}, which no spare of {args.types} has")

    # Write each cell with its pin to net pairs
    lines = ["set patch_ports {"]
    for direction, high, low, name in ports:
        if high:
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            bits = [name]
        lines.append(f"    {direction} {{{' '.join(bits)}}}")
    lines.append("}")
    lines.append("set patch_cells {")
    for master, name, body in cells:
        pins = re.findall(r"\.(\w+)\s*\(\s*([^)\s]+(?:\s*\[\d+\])?)\s*\)", body)
        pairs = " ".join(f"{pin} {{{net.replace(' ', '')}}}" for pin, net in pins)
        lines.append(f"    {{{master} {name.lstrip(chr(92))} {{{pairs}}}}}")
    lines.append("}")
    open(tcl_path, "w").write("\n".join(lines) + "\n")
    print(f"patch_cells: {len(cells)} cells, {len(ports)} ports written to {tcl_path}")


if __name__ == "__main__":
    main()
