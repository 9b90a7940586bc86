#!/usr/bin/env python3
# Bound register names for the equivalence check

import re
import sys


def main():
    log_path, synth_path, netlist_path, target = sys.argv[1:5]

    # Find which spare flip-flop holds each bit, and the synthesized name of that bit
    spares = dict(re.findall(r"^ECO: step_bound\[(\d+)\] on (\S+),", open(log_path).read(), flags=re.M))
    names = {bit: name for name, bit in re.findall(r"\\?(u_register_bank\.step_bound\[(\d+)\]\$_\w+)",
                                                  open(synth_path).read())}
    if len(spares) != 8 or len(names) != 8:
        sys.exit(f"name_registers: {len(spares)} bound registers in the ECO log and {len(names)} in the netlist")

    # Give each spare the name that synthesis gave the register
    text = open(netlist_path).read()
    for bit, spare in sorted(spares.items()):
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", rf"\1\\{names[bit]} \2", text)
        if count != 1:
            sys.exit(f"name_registers: {spare} found {count} times in {netlist_path}")
        print(f"name_registers: {spare} named {names[bit]}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
