#!/usr/bin/env python3
"""Clock tree check"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"


def measure(args, mode, sdc, corner):
    """Run one timing session and return its figures, or None when it failed."""
    out = Path(args.out_dir) / f"{mode}_{corner}.txt"
    log = Path(args.out_dir) / f"{mode}_{corner}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "DEF": args.def_file,
        "LEFS": " ".join(args.lef),
        "LIBS": " ".join(getattr(args, f"{corner}_lib")),
        "SPEF": str(Path(args.spef_dir) / f"{corner}.spef"),
        "SDC": sdc,
        "MODE": mode,
        "CORNER": corner,
        "CLOCKS": " ".join(args.clock),
        "OUT": str(out),
    })
    command = args.openroad.split() + ["-no_init", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{mode} {corner}: timed out after {args.timeout} s, see {log}", flush=True)
        return None
    if result.returncode != 0 or not out.exists():
        print(f"{mode} {corner}: timing session failed (exit {result.returncode}), see {log}", flush=True)
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"    {line}")
        return None

    # Parse the figures
    figures = {"slews": [], "latencies": {}, "slew_limit": None}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "slew":
                figures["slews"].append((float(words[2]), words[1]))
            elif words[0] == "latency":
                figures["latencies"].setdefault(words[1], []).append((float(words[3]), words[2]))
            elif words[0] == "slew_limit" and words[1] != "none":
                figures["slew_limit"] = float(words[1])
            elif words[0] not in ("mode", "corner", "slew_limit"):
                raise ValueError(line)
        except (IndexError, ValueError):
            print(f"{mode} {corner}: unparsed line {number} of {out}: {line!r}", flush=True)
            return None
    print(f"{mode} {corner}: {len(figures['slews'])} clock pins, "
          f"{sum(len(pins) for pins in figures['latencies'].values())} sinks", flush=True)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True)
    parser.add_argument("--typ-lib", nargs="+", required=True)
    parser.add_argument("--fast-lib", nargs="+", required=True)
    parser.add_argument("--spef-dir", required=True, help="holds slow.spef, typ.spef and fast.spef")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--latency-limit", type=float, default=3.0, help="ns, at the slow corner")
    parser.add_argument("--typical-slew", type=float, default=0.150,
                        help="ns, reported at typical where the constraints set no clock slew limit")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Check the inputs
    Path(args.out_dir).mkdir(parents=True, exist_ok=True)
    corners = ("slow", "typ", "fast")
    needed = [args.def_file] + [str(Path(args.spef_dir) / f"{corner}.spef") for corner in corners]
    needed += [sdc for _, sdc in args.mode]
    missing = [path for path in needed if not Path(path).exists()]
    if missing:
        print(f"FAIL check-clock-tree: missing {' '.join(missing)}")
        return 2
    print(f"read {args.def_file}, parasitics from {args.spef_dir}")
    print(f"modes {' '.join(name for name, _ in args.mode)}, corners {' '.join(corners)}, "
          f"clocks {' '.join(args.clock)}")

    # Time every mode at every corner
    runs = [(mode, sdc, corner) for mode, sdc in args.mode for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: measure(args, *run), runs))
    if any(result is None for result in results):
        print("FAIL check-clock-tree: a timing session did not finish")
        return 2

    # Judge insertion delay at the slow corner
    failed = False
    print()
    print(f"{'mode':6} {'clock':8} {'sinks':>6} {'insertion ns':>12}  worst sink")
    for (mode, _, corner), figures in zip(runs, results):
        if corner != "slow":
            continue
        for clock in args.clock:
            pins = figures["latencies"].get(clock, [])
            if not pins:
                print(f"{mode:6} {clock:8} {0:>6} {'-':>12}  no sink reached by the clock")
                failed = True
                continue
            worst, pin = max(pins)
            verdict = "over the limit" if worst > args.latency_limit else ""
            print(f"{mode:6} {clock:8} {len(pins):>6} {worst:>12.3f}  {pin} {verdict}")
            failed |= worst > args.latency_limit
    print(f"insertion limit {args.latency_limit:.3f} ns at the slow corner")

    # Judge slew at every clock pin
    # Layout-1 failed here: 32 clock pins over the constraints' 150 ps at the slow corner, the
    # worst at the bank memories' clock pins.
    print()
    print(f"{'mode':6} {'corner':6} {'pins':>6} {'worst ps':>9} {'limit ps':>9} {'over':>5}  worst pin")
    informational = []
    offenders = []
    for (mode, _, corner), figures in zip(runs, results):
        worst, pin = max(figures["slews"])
        limit = figures["slew_limit"]
        if limit is None:
            over = "-"
            limit_text = "none"
            if corner == "typ":
                informational.append((mode, worst, pin))
        else:
            above = sorted((item for item in figures["slews"] if item[0] > limit), reverse=True)
            offenders += [(mode, corner, slew, name) for slew, name in above[:5]]
            over = str(len(above))
            limit_text = f"{limit * 1000:.0f}"
            failed |= bool(above)
        print(f"{mode:6} {corner:6} {len(figures['slews']):>6} {worst * 1000:>9.1f} {limit_text:>9} "
              f"{over:>5}  {pin}")
    if offenders:
        print("worst pins over the limit, up to five for each mode and corner:")
        for mode, corner, slew, name in offenders:
            print(f"  {mode} {corner} {slew * 1000:.1f} ps {name}")
    for mode, worst, pin in informational:
        note = "above" if worst > args.typical_slew else "within"
        print(f"{mode}: no clock slew limit in the constraints; worst at typical {worst * 1000:.1f} ps, "
              f"{note} {args.typical_slew * 1000:.0f} ps (for information)")

    # Give the verdict
    slow = [figures for (_, _, corner), figures in zip(runs, results) if corner == "slow"]
    insertion = max((max(pins)[0] for figures in slow for pins in figures["latencies"].values() if pins),
                    default=float("nan"))
    slew = max(max(figures["slews"])[0] for figures in results)
    summary = f"insertion {insertion:.3f} ns, worst clock slew {slew * 1000:.1f} ps"
    if failed:
        print(f"FAIL check-clock-tree: {summary}")
        return 1
    print(f"PASS check-clock-tree: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
