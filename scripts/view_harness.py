#!/usr/bin/env python3
# Chip harness around a timing view

import argparse

from timing_model import write_harness, write_harness_sdc


def main():
    parser = argparse.ArgumentParser(description="Write a chip top around the block and its constraints")
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--chip-derate", nargs=2, type=float, default=[1.05, 0.95], metavar=("LATE", "EARLY"))
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()
    write_harness(args.netlist, args.verilog)
    write_harness_sdc(args.ports_sdc, *args.chip_derate, args.sdc)
    print(f"view harness: wrote {args.verilog} and {args.sdc}")


if __name__ == "__main__":
    main()
