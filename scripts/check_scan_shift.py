#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain (\d+) holds (\d+) flip-flops, from (\S+) to (\S+)")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
EXTRA_SHIFTS = 100


def read_chains(report):
    """Return {chain: (length, first flop, last flop)} from the stitching step's report."""
    chains = {}
    for line in Path(report).read_text(errors="replace").splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            chain = int(match.group(1))
            chains[chain] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


def pattern(chain, length):
    """Return the bits shifted into a chain: a seeded random sequence, the same in every step."""
    source = random.Random(1000 + chain)
    return [source.randint(0, 1) for _ in range(length)]


def read_ports(netlist, top):
    """Return [(direction, msb, lsb, name)] of the top module's ports."""
    text = Path(netlist).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        return None
    ports = []
    for line in text[start.end():].splitlines():
        if re.match(r"^\s*(wire|endmodule|sg13g2_|RM_|\\)", line):
            break
        match = PORT_LINE.match(line)
        if match:
            msb = int(match.group(3)) if match.group(2) else None
            lsb = int(match.group(4)) if match.group(2) else None
            for name in match.group(5).split(","):
                ports.append((match.group(1), msb, lsb, name.strip()))
    return ports


def write_bench(args):
    chains = read_chains(args.chains)
    if not chains:
        print(f"FAIL check-scan-shift: no chain lines in {args.chains}")
        return 2
    ports = read_ports(args.netlist, args.top)
    if not ports:
        print(f"FAIL check-scan-shift: no module {args.top} with ports in {args.netlist}")
        return 2
    print(f"read {args.chains}: {len(chains)} chains, lengths "
          f"{' '.join(str(chains[chain][0]) for chain in sorted(chains))}")
    print(f"read {args.netlist}: module {args.top}, {len(ports)} ports")
    if args.expect_chains and len(chains) != args.expect_chains:
        print(f"FAIL check-scan-shift: the report has {len(chains)} chains, not {args.expect_chains}")
        return 1

    # Set every input: clocks, held pins, scan inputs, the rest low
    holds = dict(item.split("=", 1) for item in args.hold)
    names = {name for _, _, _, name in ports}
    missing = [name for name in list(holds) + args.clock if name not in names]
    if missing:
        print(f"FAIL check-scan-shift: {args.top} has no port {' '.join(missing)}")
        return 2
    shifts = max(length for length, _, _ in chains.values()) + EXTRA_SHIFTS
    lines = ["// Scan shift bench", "", "`timescale 1ns / 1ps", "", "module scan_shift_bench;", ""]
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = holds.get(name, "0")
            if value not in ("0", "1"):
                print(f"FAIL check-scan-shift: {name} can only be held at 0 or 1")
                return 2
            size = abs(msb - lsb) + 1 if msb is not None else 1
            lines.append(f"  logic {width}{name} = {{{size}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {width}{name};")
    lines += ["", f"  {args.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in ports))
    lines += ["  );", ""]

    # Shift the patterns in, one bit a period, and print what comes out
    lines.append(f"  localparam int SHIFTS = {shifts};")
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(pattern(chain, shifts)))
        lines.append(f"  localparam logic [{shifts - 1}:0] PATTERN_{chain} = {shifts}'b{bits};")
        lines.append(f"  string observed_{chain} = \"\";")
    half = args.period / 2
    lines += ["", "  initial begin",
              f"    $display(\"shift: {len(chains)} chains, {shifts} shifts at {args.period} ns\");",
              "    for (int shift = 0; shift < SHIFTS; shift++) begin"]
    for chain in sorted(chains):
        lines.append(f"      {args.scan_in.format(chain)} = PATTERN_{chain}[shift];")
    lines.append(f"      #{half / 2};")
    lines += [f"      {clock} = 1'b1;" for clock in args.clock]
    lines.append(f"      #{half * 3 / 4};")
    for chain in sorted(chains):
        lines.append(f"      observed_{chain} = {{observed_{chain}, "
                     f"$sformatf(\"%b\", {args.scan_out.format(chain)})}};")
    lines.append(f"      #{half / 4};")
    lines += [f"      {clock} = 1'b0;" for clock in args.clock]
    lines.append(f"      #{half / 2};")
    lines.append("      if (shift % 100 == 99)")
    lines.append("        $display(\"shift: %0d of %0d\", shift + 1, SHIFTS);")
    lines.append("    end")
    for chain in sorted(chains):
        lines.append(f"    $display(\"OBSERVED {chain} %s\", observed_{chain});")
    lines += ["    $display(\"shift: done\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(args.bench).write_text("\n".join(lines))
    print(f"wrote {args.bench}: {shifts} shifts, clocks {' '.join(args.clock)} at {args.period} ns")
    return 0


def judge(args):
    chains = read_chains(args.chains)
    log = Path(args.log)
    if not chains or not log.exists():
        print(f"FAIL check-scan-shift: missing chain report {args.chains} or simulation log {args.log}")
        return 2
    observed = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"OBSERVED (\d+) ([01xXzZ]*)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2).lower()
    print(f"read {args.chains} and {args.log}")

    # Compare each chain's output with its pattern delayed by the chain's length
    failed = False
    print(f"{'chain':>5} {'length':>6} {'checked':>7} {'wrong':>5} {'unknown':>7}  result")
    for chain in sorted(chains):
        length = chains[chain][0]
        bits = observed.get(chain)
        if bits is None:
            print(f"{chain:>5} {length:>6} {'-':>7} {'-':>5} {'-':>7}  no output in the log")
            failed = True
            continue
        sent = pattern(chain, len(bits))
        wrong = unknown = 0
        for shift in range(length - 1, len(bits)):
            expected = str(sent[shift - length + 1])
            if bits[shift] not in "01":
                unknown += 1
            elif bits[shift] != expected:
                wrong += 1
        checked = len(bits) - length + 1
        result = "pass"
        if checked < EXTRA_SHIFTS or wrong or unknown:
            failed = True
            result = "fail"

            # Find the delay, if any, at which the pattern does come out
            for delay in range(1, len(bits)):
                tail = [(bits[shift], sent[shift - delay + 1]) for shift in range(delay - 1, len(bits))]
                if len(tail) >= 32 and all(bit == str(want) for bit, want in tail):
                    result += f", the pattern comes out after {delay} flip-flops"
                    break
            else:
                result += ", the pattern never comes out"
        print(f"{chain:>5} {length:>6} {checked:>7} {wrong:>5} {unknown:>7}  {result}")

    total = sum(length for length, _, _ in chains.values())
    if failed:
        print(f"FAIL check-scan-shift: {len(chains)} chains, {total} flip-flops")
        return 1
    print(f"PASS check-scan-shift: {len(chains)} chains, {total} flip-flops")
    return 0


def cut(args):
    chains = read_chains(args.chains)
    if args.chain not in chains:
        print(f"cut: chain {args.chain} is not in {args.chains}")
        return 2
    length, _, last = chains[args.chain]
    last = re.sub(r"\\(.)", r"\1", last)
    text = Path(args.netlist).read_text(errors="replace")

    # Tie the scan input of the chain's last flip-flop low
    # On layout-1 the check then failed on chain 3 alone, with 54 of 102 bits wrong.
    escaped = re.escape("\\" + last + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", last) else re.escape(last) + r"\s"
    match = re.search(rf"sg13g2_sdf\w+\s+{escaped}\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        print(f"cut: no scan flip-flop {last} in {args.netlist}")
        return 2
    pins = match.group(1)
    new_pins, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", pins)
    if count != 1:
        print(f"cut: {last} has {count} SCD pins")
        return 2
    text = text[:match.start(1)] + new_pins + text[match.end(1):]
    Path(args.out).write_text(text)
    print(f"cut: chain {args.chain} ({length} flip-flops) cut before its last flip-flop {last}; wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    bench = steps.add_parser("bench", help="write the shift bench for the chains of a netlist")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--chains", required=True, help="the stitching step's report")
    bench.add_argument("--expect-chains", type=int)
    bench.add_argument("--clock", nargs="+", required=True)
    bench.add_argument("--period", type=float, default=40.0, help="ns")
    bench.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    bench.add_argument("--scan-in", default="scan_in[{}]")
    bench.add_argument("--scan-out", default="scan_out[{}]")
    bench.add_argument("--bench", required=True)

    check = steps.add_parser("judge", help="judge the simulation log")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)

    mutate = steps.add_parser("cut", help="write a copy of the netlist with one chain link cut")
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--chains", required=True)
    mutate.add_argument("--chain", type=int, default=3)
    mutate.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"bench": write_bench, "judge": judge, "cut": cut}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
