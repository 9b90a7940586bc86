#!/usr/bin/env python3
# Reserve bound removal

import sys


def main():
    source, target = sys.argv[1:3]

    # Join continued lines into whole commands
    commands = []
    current = ""
    for line in open(source):
        current += line
        if not line.rstrip("\n").endswith("\\"):
            commands.append(current)
            current = ""
    if current:
        commands.append(current)

    # Drop the bound on paths from the X step register
    kept = [command for command in commands
            if not (command.startswith("set_max_delay") and "u_estimator.step_x" in command)]
    if len(commands) - len(kept) != 1:
        sys.exit(f"drop_reserve: {len(commands) - len(kept)} reserve bounds in {source}, expected 1")
    open(target, "w").write("".join(kept))
    print(f"drop_reserve: {target} written without the reserve bound")


if __name__ == "__main__":
    main()
