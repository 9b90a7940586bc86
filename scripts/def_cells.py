#!/usr/bin/env python3
# Names of DEF components that match patterns

import fnmatch
import re
import sys


def main():
    path, patterns = sys.argv[1], sys.argv[2:]
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    count = 0
    for name in re.findall(r"^\s*-\s+(\S+)\s", components, flags=re.M):
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            print(name)
            count += 1
    if not count:
        sys.exit(f"def_cells: no component of {path} matches {' '.join(patterns)}")
    print(f"def_cells: {count} components match", file=sys.stderr)


if __name__ == "__main__":
    main()
