#!/usr/bin/env python3
"""Check runner"""

import subprocess
import sys
import time
from pathlib import Path

# Each check is a name and a shell command run from the repository root.
CHECKS = {
    "model": "make model-test",
    "signoff-function": "make signoff-function",
    "resampler-proof": "make check-resampler-proof check-resampler-proof-planted",
    "flow-placed": "make ci-flow",
    "equivalence": "make equiv",
    "signoff-early": "make early",
    "floorplan-targets": "make check-floorplan",
    "grade-function": "make grade-signoff-function",
    "grade-flow-placed": "make grade-ci-flow",
    "grade-equivalence": "make grade-equiv",
    "grade-early": "make grade-early",
    "grade-floorplan-targets": "make grade-check-floorplan",
}

# Checks of the final layout, run by make signoff and not in CI
LATER = {
    "xcheck": "make xcheck",
    "layout-checks": "make checks",
    "eco-checks": "make eco-checks",
    "views": "make views views-eco",
    "view-checks": "make -k check-views check-views-eco check-views-damaged check-views-drivers",
    "grade-checks": "make grade-checks",
    "grade-views": "make grade-views",
    "grade-view-checks": "make -k grade-check-views grade-check-views-damaged grade-check-views-drivers",
    "grade-eco-checks": "make grade-eco-checks",
    "grade-eco-views": "make grade-eco-views",
    "grade-eco-view-checks": "make -k grade-eco-check-views grade-eco-check-views-damaged grade-eco-check-views-drivers",
}


def main(names):
    root = Path(__file__).resolve().parent.parent
    logs = root / "build" / "ci"
    logs.mkdir(parents=True, exist_ok=True)
    known = {**CHECKS, **LATER}
    selected = names or list(CHECKS)
    unknown = [name for name in selected if name not in known]
    if unknown:
        print(f"unknown checks: {' '.join(unknown)}")
        return 2

    passed = []
    failed = []
    for name in selected:
        log = logs / f"{name}.log"
        print(f"--- {name}: {known[name]}", flush=True)
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(known[name], shell=True, cwd=root,
                                    stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        if result.returncode == 0:
            passed.append(name)
            print(f"PASS {name} ({minutes:.1f} min)", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} ({minutes:.1f} min), exit {result.returncode}; last lines of {log}:", flush=True)
            lines = log.read_text(errors="replace").splitlines()
            for line in lines[-25:]:
                print(f"    {line}")

    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
