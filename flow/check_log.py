#!/usr/bin/env python3
"""Layout check log review"""

import re
import sys

# rst_n and reg_rst_n have no clock, so they alone may lack an input delay.
ASYNCHRONOUS_INPUTS = {"rst_n", "reg_rst_n"}


def ends_on_data_inputs(line):
    match = re.match(r"\[WARNING STA-3441\] (\S+) line (\d+), set_max_delay: paths end at ", line)
    if not match:
        return False
    try:
        source = open(match.group(1)).read().splitlines()[int(match.group(2)) - 1]
    except (OSError, IndexError):
        return False
    return source.startswith("set_max_delay") and source.rstrip().endswith("-to [get_pins */D]")


def main(path):
    lines = open(path, errors="replace").read().splitlines()
    problems = []

    # Find the sections that the check script marks
    def section(start, end):
        try:
            first = next(index for index, line in enumerate(lines) if line.startswith(start))
            last = next(index for index, line in enumerate(lines) if line.startswith(end) and index > first)
        except StopIteration:
            problems.append(f"the log has no section from '{start}' to '{end}'")
            return []
        return lines[first + 1:last]

    # Flag constraints that name nothing or do nothing
    # The reserve bound ends on flip-flop data inputs, where every path ends
    # anyway, so the timer's note that it cuts other paths there is expected.
    for line in section("CHECK: reading", "CHECK: constraints read"):
        if ends_on_data_inputs(line):
            continue
        if re.match(r"\[(WARNING|ERROR) STA-", line) or line.startswith("Error"):
            problems.append(f"constraints: {line}")

    # Flag every finding of check_setup but the asynchronous inputs
    setup = section("CHECK: constraints read", "CHECK: check_setup done")
    index = 0
    while index < len(setup):
        line = setup[index]
        index += 1
        if not line.startswith("Warning"):
            continue
        names = []
        while index < len(setup) and setup[index].startswith("  "):
            names.append(setup[index].strip())
            index += 1
        if "input ports missing set_input_delay" in line and set(names) <= ASYNCHRONOUS_INPUTS:
            continue
        problems.append(f"check_setup: {line} {' '.join(names[:8])}")

    # Take the script's own verdict
    problems += [line for line in lines if line.startswith("CHECK FAIL")]
    if not any(line == "CHECKS DONE with 0 failures" for line in lines):
        problems.append("the check script did not finish cleanly")

    for problem in problems:
        print(f"check: {problem}")
    print(f"check: {len(problems)} problems in {path}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
