#!/bin/sh
# job.sh TOP "CLOCKS" "CONSTANTS" FINDINGS LIBERTY...  writes the job for in/reference.v against in/netlist.v
set -eu
top=$1
clocks=$2
constants=$3
findings=$4
[ -r "$findings" ] || { echo "job.sh: cannot read $findings" >&2; exit 1; }
shift 4

quoted() {
    printf "'%s'" "$1"
    shift
    for word in "$@"; do
        printf ", '%s'" "$word"
    done
}

echo "input_paths:"
echo "  - ['in/reference.v', 'in/reference.v.boxes']"
echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: [$(quoted "$@")]"
echo "mode: replace"
# an x that the RTL leaves open may take any value in the netlist
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    echo "golden_x: dont_care"
else
    echo "golden_x: free"
fi
echo "coarse_cells: true"
echo "clock_gates: as_enables"
# shellcheck disable=SC2086
echo "clock: [$(quoted $clocks)]"
set -- $clocks
if [ $# -gt 1 ]; then
    # several clocks: glitches and crossings are left to the crossings check
    echo "control_rule: off"
fi
if [ -n "$constants" ]; then
    echo "constants: {$constants}"
fi
echo "hints: ['in/hints']"
echo "threads: ${EQ_THREADS:-4}"
echo "budget_wall_s: ${EQ_WALL_SECONDS:-3600}"
