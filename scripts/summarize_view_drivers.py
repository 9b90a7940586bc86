#!/usr/bin/env python3
# View read-back with other input drivers

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import interface  # noqa: E402

FIELDS = ["mode", "corner", "port", "path", "edge", "block_slack_ns", "view_slack_ns", "difference_ns"]
CLOCK_ARC = re.compile(r"^(PASS|FAIL) (\S+) (\S+) (clk|reg_clk)\s+(\w+): "
                       r".*view (optimistic|pessimistic) by ([\d.]+) ns$")
STATUS = re.compile(r"^check views: (PASS|FAIL), (\d+) failures")
problems = []


def fail(text):
    print(f"FAIL {text}", flush=True)
    problems.append(text)


def read_slacks(path, modes, corners):
    """View minus block in ps, by mode, corner and interface"""
    groups = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != FIELDS:
            raise ValueError(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            mode, corner, port, path_type, edge = row[:5]
            if mode not in modes or corner not in corners:
                raise ValueError(f"{path}:{number}: {mode} {corner} was not asked for")
            try:
                block, view, difference = (float(value) for value in row[5:])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read the slacks {row[5:]}") from None
            if abs(view - block - difference) > 0.00015:
                raise ValueError(f"{path}:{number}: difference does not match the slacks")
            entry = (difference * 1000, port, f"{path_type} {edge}")
            groups.setdefault((mode, corner, interface(port)), []).append(entry)
    for mode in modes:
        for corner in corners:
            if not any(key[:2] == (mode, corner) for key in groups):
                raise ValueError(f"{path}: no slacks for {mode} {corner}")
    return groups


def read_log(path):
    """The clock tree arcs and the check's own verdict"""
    arcs, status = [], None
    for line in open(path):
        match = CLOCK_ARC.match(line.strip())
        if match:
            sign = 1 if match[6] == "optimistic" else -1
            arcs.append((match[2], match[3], match[4], match[5], sign * float(match[7]) * 1000))
        match = STATUS.match(line)
        if match:
            status = (match[1], int(match[2]))
    return arcs, status


def main():
    parser = argparse.ArgumentParser(description="Summarize the view read-back with other input drivers")
    parser.add_argument("--work-dir", required=True, help="folder with one subfolder per driver")
    parser.add_argument("--drivers", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--margin-ps", type=float, required=True, help="largest optimistic reading allowed")
    args = parser.parse_args()
    rows = []
    worst_optimistic = worst_pessimistic = None

    for driver in args.drivers:
        folder = os.path.join(args.work_dir, driver.removeprefix("sg13g2_"))
        slacks = os.path.join(folder, "check", "slacks.csv")
        log = os.path.join(folder, "check.log")
        if not os.path.isfile(slacks) or not os.path.isfile(log):
            fail(f"{driver}: missing {slacks if not os.path.isfile(slacks) else log}")
            continue
        try:
            groups = read_slacks(slacks, args.modes, args.corners)
        except (ValueError, OSError) as error:
            fail(f"{driver}: {error}")
            continue
        arcs, status = read_log(log)
        if status is None:
            fail(f"{driver}: no verdict in {log}")
        elif status[0] == "FAIL":
            fail(f"{driver}: the read-back failed with {status[1]} failures, see {log}")

        # Report each interface
        print(f"view drivers: {driver}, view minus block slack in ps", flush=True)
        order = [(mode, corner) for mode in args.modes for corner in args.corners]
        for key in sorted(groups, key=lambda key: (order.index(key[:2]), key[2])):
            mode, corner, name = key
            entries = groups[key]
            low, high = min(entries), max(entries)
            print(f"INFO {driver} {mode} {corner} {name:14} {len(entries):4} slacks, "
                  f"{low[0]:+6.1f} ({low[1]} {low[2]}) to {high[0]:+6.1f} ({high[1]} {high[2]})", flush=True)
            rows.append([driver, mode, corner, name, len(entries), f"{low[0]:.1f}", low[1], low[2],
                         f"{high[0]:.1f}", high[1], high[2]])
            if worst_optimistic is None or high[0] > worst_optimistic[0]:
                worst_optimistic = (high[0], driver, mode, corner, high[1], high[2])
            if worst_pessimistic is None or low[0] < worst_pessimistic[0]:
                worst_pessimistic = (low[0], driver, mode, corner, low[1], low[2])

        # Report the clock tree arcs
        expected = 4 * len(args.modes) * len(args.corners)
        if len(arcs) != expected:
            fail(f"{driver}: {len(arcs)} clock tree arcs in {log}, expected {expected}")
        elif arcs:
            high = max(arcs, key=lambda arc: arc[4])
            print(f"INFO {driver} clock tree arcs, worst {high[4]:+.1f} ps ({high[0]} {high[1]} {high[2]} {high[3]})",
                  flush=True)

    # Write the table and judge the worst
    with open(os.path.join(args.work_dir, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["driver", "mode", "corner", "interface", "slacks", "min_ps", "min_port", "min_check",
                         "max_ps", "max_port", "max_check"])
        writer.writerows(rows)
    if worst_optimistic is not None:
        print("view drivers: worst optimistic {:+.1f} ps ({} {} {} {} {})".format(*worst_optimistic))
        print("view drivers: worst pessimistic {:+.1f} ps ({} {} {} {} {}), not judged".format(*worst_pessimistic))
        if worst_optimistic[0] > args.margin_ps:
            fail(f"worst optimistic reading {worst_optimistic[0]:.1f} ps exceeds the {args.margin_ps:.0f} ps margin")
    else:
        fail("no slacks read")
    status = "FAIL" if problems else "PASS"
    print(f"view drivers: {status}, {len(problems)} failures, margin {args.margin_ps:.0f} ps optimistic", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
