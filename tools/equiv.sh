#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

# Work in the real folder, with the inputs one folder below
# eqcheck refuses paths through links and inputs in its working folder.
folder=$(realpath "$1")
here=$(realpath "$(dirname "$0")")
cd "$folder"
for input in in/ref.v in/ref.v.boxes in/net.v in/hints/hints.lec; do
    test -s "$input" || { echo "equiv: missing $folder/$input"; exit 1; }
done

# Take the scan outputs off the netlist, as off the reference
echo "equiv: removing scan_out from the netlist"
python3 - in/net.v <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, ports = re.subn(r"(module\s+pfu\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");", text, count=1)
text, declarations = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
if ports != 1 or declarations != 1:
    sys.exit("equiv: scan_out not found in the netlist")
open(path, "w").write(text)
PYTHON

# Let an X of the RTL take any value where the reference has some
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.v.findings 2>/dev/null; then
    golden_x=dont_care
fi
echo "equiv: golden_x is $golden_x"

# Write the job
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" "$here/equiv.yaml" > job.yaml

# Prove; only exit 0 is a pass
echo "equiv: running eqcheck"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equiv: eqcheck exit $status"
exit $status
