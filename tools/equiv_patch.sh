#!/usr/bin/env bash
# Equivalence of a patch netlist with its module
set -euo pipefail

# Write the reference and the job in the folder, with the inputs one folder below
# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$1/in"
folder=$(realpath "$1")
top=$2
module=$(realpath "$3")
netlist=$(realpath "$4")
cd "$folder"
rm -f in/* report.json equiv.log
cp "$netlist" in/net.v
echo "equiv-patch: writing the reference of $top"
gatesyn ref --top "$top" --lib "$PATCH_LIBERTY" -o in/ref.v "$module"
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$PATCH_LIBERTY']
mode: replace
golden_x: free
coarse_cells: true
report_json: 'report.json'
log_file: 'equiv.log'
threads: 2
budget_wall_s: 600
JOB

# Prove; only exit 0 is a pass
echo "equiv-patch: running eqcheck"
set +e
eqcheck --config job.yaml | tail -1
status=${PIPESTATUS[0]}
set -e
echo "equiv-patch: eqcheck exit $status"
exit $status
