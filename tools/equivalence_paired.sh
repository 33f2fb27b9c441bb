#!/bin/sh
# equivalence_paired.sh TOP GOLDEN CANDIDATE WORK "CLOCKS"
# Proves two synthesized netlists of TOP equal register by register: each register of one is paired
# by name with one of the other, and all their pins agree from power-up on. A register may hold the
# complement of its partner (both netlists keep registers behind inverted outputs). Exit 0 only on
# a proof; the verdict line is printed.
set -e
top=$1 golden=$2 candidate=$3 work=$4 clocks=$5
platform=${PLATFORM_DIR:?}/lib/NLDM

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

libs=""
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls "$platform"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -n 1)"
    done
    libs="$libs $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs $platform/fakeram7_64x256.lib"

{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $libs; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    echo "registers: paired"
    echo "polarity: either"
    echo "controls: plain"
    printf "clock: ["
    separator=""
    for clock in $clocks; do printf "%s'%s'" "$separator" "$clock"; separator=", "; done
    echo "]"
    if [ -n "${EQUIV_THREADS:-}" ]; then
        echo "threads: $EQUIV_THREADS"
    fi
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
${EQUIV_BIN:-eqcheck} --config job.yaml > equivalence.log 2>&1 || { grep -h "Verdict" equivalence.log || tail -n 5 equivalence.log; exit 1; }
grep -h "Verdict" equivalence.log
