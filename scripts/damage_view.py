#!/usr/bin/env python3
# Damaged view for the view check

import re
import sys


def main(source, port, factor, target):
    text = open(source).read()
    start = text.index(f'pin("{port}")')
    match = re.compile(r"timing_type : rising_edge;\n(?!\s*sdf_cond)").search(text, start)
    end = text.index("\n      }", match.end())
    # Scale the late clock-to-output delays, not the transitions
    group = text[match.end():end]
    edited = re.sub(r"(cell_(?:rise|fall)\s*\(\w+\)\s*\{[^}]*\})",
                    lambda table: re.sub(r'(?<=")([-\d.e,]+)(?=")', lambda found: ",".join(
                        f"{float(value) * factor:.5f}" for value in found[1].split(",")), table[1]), group)
    open(target, "w").write(text[:match.end()] + edited + text[end:])
    print(f"damage view: late clock-to-output of {port} scaled by {factor} in {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4])
