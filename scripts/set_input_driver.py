#!/usr/bin/env python3
# Views and constraints with another input driver

import argparse
import os
import re
import shutil
import sys

BLOCK_DRIVE = re.compile(r"^set_driving_cell -lib_cell (\S+) -pin X \[all_inputs\]$", re.M)
PORT_DRIVE = re.compile(r"^(set_driving_cell -lib_cell )(\S+)( .*\[get_ports \{([^}]+)\}\])$", re.M)


def fail(text):
    print(f"FAIL set input driver: {text}", flush=True)
    sys.exit(1)


def view_name(mode, corner, suffix):
    return f"pfu_{corner}{suffix}" if mode == "func" else f"pfu_{mode}_{corner}{suffix}"


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return open(path).read()


def main():
    parser = argparse.ArgumentParser(description="Copy the constraints and views with the inputs on another cell")
    parser.add_argument("--driver", required=True, help="library cell that drives the data inputs")
    parser.add_argument("--keep", nargs="+", default=["clk", "reg_clk"], help="ports that keep their driver")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    constraints = os.path.join(args.out, "constraints")
    views = os.path.join(args.out, "views")
    os.makedirs(constraints, exist_ok=True)
    os.makedirs(views, exist_ok=True)

    # Change the block's driver and put the kept ports back on the old one
    text = read(os.path.join(args.sdc_dir, "pfu.sdc"))
    found = BLOCK_DRIVE.findall(text)
    if len(found) != 1:
        fail(f"expected one set_driving_cell on all_inputs in {args.sdc_dir}/pfu.sdc, found {len(found)}")
    specified = found[0]
    keep = " ".join(args.keep)
    text = BLOCK_DRIVE.sub(f"set_driving_cell -lib_cell {args.driver} -pin X [all_inputs]\n"
                           f"set_driving_cell -lib_cell {specified} -pin X [get_ports {{{keep}}}]", text)
    open(os.path.join(constraints, "pfu.sdc"), "w").write(text)
    print(f"set input driver: {constraints}/pfu.sdc, inputs on {args.driver}, {keep} on {specified}", flush=True)

    # Copy the mode files, which source pfu.sdc beside them
    for mode in args.modes:
        name = f"pfu_{mode}.sdc"
        open(os.path.join(constraints, name), "w").write(read(os.path.join(args.sdc_dir, name)))

    # Copy the abstract and the timing models
    # Copies, not links, so that views rebuilt during the check do not mix in.
    names = ["pfu.lef"] + [view_name(mode, corner, ".lib") for mode in args.modes for corner in args.corners]
    for name in names:
        source = os.path.join(args.view_dir, name)
        if not os.path.isfile(source):
            fail(f"missing {source}")
        shutil.copyfile(source, os.path.join(views, name))

    # Rewrite the port drivers of every view's constraints
    for mode in args.modes:
        for corner in args.corners:
            name = view_name(mode, corner, "_ports.sdc")
            text = read(os.path.join(args.view_dir, name))
            ports = {match[4]: match[2] for match in PORT_DRIVE.finditer(text)}
            missing = [port for port in args.keep if port not in ports]
            if not ports or missing:
                fail(f"{name}: {len(ports)} port drivers, kept ports without one: {' '.join(missing) or 'none'}")
            others = sorted({cell for port, cell in ports.items() if port not in args.keep})
            if others != [specified]:
                fail(f"{name}: data inputs driven by {' '.join(others)}, expected {specified}")
            text = PORT_DRIVE.sub(lambda match: match[0] if match[4] in args.keep
                                  else f"{match[1]}{args.driver}{match[3]}", text)
            open(os.path.join(views, name), "w").write(text)
            changed = len(ports) - len(args.keep)
            print(f"set input driver: {views}/{name}, {changed} inputs on {args.driver}", flush=True)


if __name__ == "__main__":
    main()
