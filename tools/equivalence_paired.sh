#!/bin/sh
# equivalence_paired.sh TOP GOLDEN CANDIDATE WORK "CLOCKS"
# A register may hold the complement of its partner, because both netlists keep registers behind
# inverted outputs.
set -e
top=$1 golden=$2 candidate=$3 work=$4 clocks=$5

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

. tools/equivalence_common.sh

{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: "
    yaml_list $libs
    echo "registers: paired"
    echo "polarity: either"
    echo "controls: plain"
    printf "clock: "
    yaml_list $clocks
    if [ -n "${EQUIV_THREADS:-}" ]; then
        echo "threads: $EQUIV_THREADS"
    fi
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
${EQUIV_BIN:-eqcheck} --config job.yaml > equivalence.log 2>&1 || { grep -h "Verdict" equivalence.log || tail -n 5 equivalence.log; exit 1; }
grep -h "Verdict" equivalence.log
