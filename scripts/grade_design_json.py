#!/usr/bin/env python3
# Speed grade design description

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a speed grade")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", required=True, help="port of the clock whose period changes")
    parser.add_argument("--period", required=True, type=float, help="period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--flow-config", required=True, help="the grade's layout settings")
    args = parser.parse_args()

    # Change the one clock and keep everything else
    design = json.load(open(args.source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design_json: {len(clocks)} clocks named {args.clock} in {args.source}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"] = {"config": args.flow_config, "sdc": [args.sdc]}

    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design_json: {args.target} clocks {args.clock} at {args.period} ns, constraints {args.sdc}")


if __name__ == "__main__":
    main()
