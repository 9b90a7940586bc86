#!/usr/bin/env python3
# ECO design description

import json
import sys


def main():
    source, prefix, target = sys.argv[1:4]
    design = json.load(open(source))

    # Point every source, bench and case path into the patched copy
    def moved(path):
        return f"{prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    bench["plusargs"] = [f"{args} +cases_dir={moved('tests/cases')}" for args in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    json.dump(design, open(target, "w"), indent=2)
    print(f"design_json: {target} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
