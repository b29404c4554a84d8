#!/bin/sh
# ============================================================================
# job.sh: equivalence job file for one level
# ============================================================================
# job.sh TOP "LIBERTY.." "CLOCKS.." "INPUT=VALUE.." THREADS FINDINGS > job.yaml
# Paths in the job count from the folder above in/, where the checker runs.

set -eu

top=$1
libraries=$2
clocks=$3
constants=$4
threads=$5
findings=$6
inputs=$(dirname "$findings")

quoted() {
    first=1
    for word in "$@"; do
        [ $first -eq 1 ] || printf ', '
        printf "'%s'" "$word"
        first=0
    done
}

# Black boxes
boxes=""
if [ -s "$inputs/reference.v.boxes" ]; then
    boxes=", 'in/reference.v.boxes'"
fi

# An x, an undriven net or a full_case in the RTL lets the netlist take any
# value there, so the job must say so rather than fail on it.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)([[:space:]]|:|$)' "$findings"; then
    golden_x=dont_care
fi

cat <<EOF
input_paths:
  - ['in/reference.v'$boxes]
  - ['in/netlist.v'$boxes]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted $clocks)]
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
EOF

# With several clocks the checker cannot judge pulses between them; the
# crossings are judged by sign-off instead.
set -- $clocks
if [ $# -gt 1 ]; then
    echo 'control_rule: off'
fi

if [ -n "$constants" ]; then
    printf 'constants: {'
    first=1
    for pair in $constants; do
        [ $first -eq 1 ] || printf ', '
        printf '%s: %s' "${pair%%=*}" "${pair#*=}"
        first=0
    done
    printf '}\n'
fi
