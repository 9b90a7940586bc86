# Divide of the fusion stage

import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
FUSION_RTL = os.path.join(HERE, "..", "rtl", "fusion.sv")
Z_MAX = (1 << 20) - 1
BLOCK = 1 << 24


def read_table(text, name):
    """Case items of one table function of the RTL, as {total: value}."""
    body = re.search(rf"function automatic logic \[\d+:0\] {name}\(.*?endfunction", text, re.S)
    assert body, f"{name} not found in {FUSION_RTL}"
    table = {}
    for labels, value in re.findall(r"^\s*((?:5'd\d+,\s*)*5'd\d+): " + name + r" = \d+'d(\d+);", body.group(0), re.M):
        for label in re.findall(r"5'd(\d+)", labels):
            table[int(label)] = int(value)
    assert table, f"{name} has no entries"
    return table


def divide(sums, total, shift, upper_fraction, lower_fraction):
    """The RTL's two-digit divide, bit for bit."""
    upper_shifted = (sums >> 8) << shift
    assert int(upper_shifted.max()) < (1 << 17), f"upper value overflows at s = {total}"
    upper = ((upper_shifted * ((1 << 12) + upper_fraction)) >> 17) & 0xFFF
    remainder = (((sums >> 8) & 63) - (upper & 63) * total) & 63
    lower_shifted = ((remainder << 8) | (sums & 255)) << shift
    assert int(lower_shifted.max()) < (1 << 14), f"lower value overflows at s = {total}"
    lower = ((lower_shifted * ((1 << 14) + lower_fraction)) >> 19) & 0x1FF
    return (((upper + (lower >> 8)) & 0xFFF) << 8) | (lower & 255)


def check_divide(text):
    """Every weighted sum of every weight total, against floor(sum / total)."""
    shifts = read_table(text, "blend_shift")
    upper_fractions = read_table(text, "upper_fraction")
    lower_fractions = read_table(text, "lower_fraction")
    wrong = []
    for total in range(1, 31):
        shift = shifts.get(total, 0)
        for start in range(0, total * Z_MAX + 1, BLOCK):
            sums = np.arange(start, min(total * Z_MAX, start + BLOCK - 1) + 1, dtype=np.int64)
            quotients = divide(sums, total, shift, upper_fractions.get(total, 0), lower_fractions.get(total, 0))
            bad = np.nonzero(quotients != sums // total)[0]
            if bad.size:
                wrong.append((total, int(sums[bad[0]]), bad.size))
                break
        print(f"  total {total:2d}: {'wrong' if wrong and wrong[-1][0] == total else 'exact'} "
              f"for sums 0 to {total * Z_MAX}", flush=True)
    return wrong


def test_divide_exact():
    print("\nfusion divide, every sum below total * 2**20", flush=True)
    with open(FUSION_RTL) as handle:
        assert check_divide(handle.read()) == []


def test_divide_fault_caught():
    print("\nfusion divide with one reciprocal one short", flush=True)
    with open(FUSION_RTL) as handle:
        text = handle.read()
    damaged, count = re.subn(r"(5'd29: lower_fraction = 14'd)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1), text)
    assert count == 1
    wrong = check_divide(damaged)
    assert [item[0] for item in wrong] == [29], wrong
    print(f"  caught: total 29 first wrong at sum {wrong[0][1]}", flush=True)


if __name__ == "__main__":
    sys.exit(0 if not check_divide(open(FUSION_RTL).read()) else 1)
