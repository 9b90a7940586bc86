#!/usr/bin/env python3
"""Idle power check"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "window_power.tcl"
WINDOWS = ("idle", "busy")
MIN_ANNOTATED = 0.95


def read_figures(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"\s*FIGURE\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def windows(args):
    """Write the plusargs of each window from the workload run's figures."""
    log = Path(args.log)
    if not log.exists():
        print(f"FAIL check-idle-power: no workload log {log}")
        return 2
    text = log.read_text(errors="replace")
    figures = read_figures(log)
    print(f"read {log}: {len(figures)} figures")

    # Accept the activity only if the gate-level run matched the model
    if "BENCH PASS" not in text:
        print("FAIL check-idle-power: the gate-level workload run did not pass, so its activity is not the workload's")
        return 1
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for window in WINDOWS:
        start = figures.get(f"{window}_start_ns")
        end = figures.get(f"{window}_end_ns")
        if start is None or end is None or end <= start:
            print(f"FAIL check-idle-power: the log gives no {window} window")
            return 2
        (out_dir / f"{window}.args").write_text(f"+vcd_start_ns={start:.0f} +vcd_end_ns={end:.0f}\n")
        print(f"{window} window: {start:.0f} to {end:.0f} ns ({(end - start) / 1000:.1f} us)")
    return 0


def measure(args, window):
    """Report one window's power and return the parsed figures, or None."""
    out_dir = Path(args.out_dir)
    vcd = out_dir / f"{window}.vcd"
    sim_log = out_dir / f"{window}.log"
    if not vcd.exists() or not sim_log.exists() or "window ends" not in sim_log.read_text(errors="replace"):
        print(f"{window}: the dump {vcd} is missing or its run did not reach the window's end", flush=True)
        return None
    out = out_dir / f"{window}_power{args.suffix}.json"
    log = out_dir / f"{window}_power{args.suffix}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "DEF": args.def_file,
        "LEFS": " ".join(args.lef),
        "LIBS": " ".join(args.lib),
        "SPEF": args.spef,
        "SDC": args.sdc,
        "VCD": str(vcd),
        "VCD_SCOPE": args.scope,
        "OUT": str(out),
    })
    command = args.openroad.split() + ["-no_init", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{window}: power report timed out, see {log}", flush=True)
        return None
    if result.returncode != 0 or not out.exists():
        print(f"{window}: power report failed (exit {result.returncode}), see {log}", flush=True)
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"    {line}")
        return None
    try:
        figures = json.loads(out.read_text())
        groups = figures["groups"]
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
        pad = float(groups["Pad"]["total"])
    except (ValueError, KeyError, TypeError) as error:
        print(f"{window}: can't read {out}: {error}", flush=True)
        return None
    pins = figures["annotated"] + figures["unannotated"]
    share = figures["annotated"] / pins if pins else 0.0
    print(f"{window}: {figures['annotated']} of {pins} pins annotated from {vcd}", flush=True)
    return {"total": total, "macro": macro, "pad": pad, "cells": total - macro - pad, "annotated": share}


def judge(args):
    print(f"read {args.def_file}, {args.spef}, {args.sdc}")
    with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        results = dict(zip(WINDOWS, pool.map(lambda window: measure(args, window), WINDOWS)))
    if any(result is None for result in results.values()):
        print("FAIL check-idle-power: a window could not be measured")
        return 2

    # Compare standard-cell power, macros left out
    # The check failed as it should with the busy dump of layout-1 given as the idle one
    # (100%), and at the bench's verdict on a netlist with every clock gate held open.
    print()
    print(f"{'window':6} {'total mW':>9} {'macro mW':>9} {'cells mW':>9} {'annotated':>9}")
    for window, result in results.items():
        print(f"{window:6} {result['total'] * 1e3:>9.3f} {result['macro'] * 1e3:>9.3f} "
              f"{result['cells'] * 1e3:>9.3f} {result['annotated'] * 100:>8.1f}%")
    failed = False
    for window, result in results.items():
        if result["annotated"] < MIN_ANNOTATED:
            print(f"{window}: only {result['annotated'] * 100:.1f}% of pins annotated, "
                  f"under {MIN_ANNOTATED * 100:.0f}%")
            failed = True
    if results["busy"]["cells"] <= 0:
        print("FAIL check-idle-power: no standard-cell power in the busy window")
        return 1
    ratio = results["idle"]["cells"] / results["busy"]["cells"]
    summary = (f"idle {results['idle']['cells'] * 1e3:.3f} mW over busy "
               f"{results['busy']['cells'] * 1e3:.3f} mW = {ratio * 100:.1f}% (limit {args.limit:.0f}%)")
    if failed or ratio * 100 > args.limit:
        print(f"FAIL check-idle-power: {summary}")
        return 1
    print(f"PASS check-idle-power: {summary}")

    # Hold the busy window's standard-cell power to its own limit
    # The check failed as it should on the layout of release 1.1 (46.6 mW).
    if args.busy_limit is not None:
        busy = results["busy"]["cells"] * 1e3
        verdict = "PASS" if busy <= args.busy_limit else "FAIL"
        print(f"{verdict} check-busy-power{args.suffix}: busy {busy:.3f} mW (limit {args.busy_limit:.1f} mW)")
        if verdict == "FAIL":
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    split = steps.add_parser("windows", help="write each window's plusargs from the workload log")
    split.add_argument("--log", required=True)
    split.add_argument("--out-dir", required=True)

    power = steps.add_parser("judge", help="report each window's power and judge the ratio")
    power.add_argument("--def", dest="def_file", required=True)
    power.add_argument("--lef", nargs="+", required=True)
    power.add_argument("--lib", nargs="+", required=True, help="one corner, typical unless --suffix names another")
    power.add_argument("--spef", required=True, help="the same corner")
    power.add_argument("--suffix", default="", help="added to the reports' names and the busy verdict, such as -slow")
    power.add_argument("--sdc", required=True)
    power.add_argument("--scope", default="pfu_tb/dut")
    power.add_argument("--out-dir", required=True)
    power.add_argument("--limit", type=float, default=15.0, help="percent")
    power.add_argument("--busy-limit", type=float, help="mW of standard-cell power in the busy window")
    power.add_argument("--openroad", default="openroad")
    power.add_argument("--threads", type=int, default=4)
    power.add_argument("--timeout", type=int, default=7200)

    args = parser.parse_args()
    return {"windows": windows, "judge": judge}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
