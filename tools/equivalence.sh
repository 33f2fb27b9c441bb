#!/bin/sh
# equivalence.sh TOP NETLIST STAGES WORK "CLOCKS" "BLACKBOXES" SOURCES...
set -e
top=$1 netlist=$2 stages=$3 work=$4 clocks=$5 boxes=$6
shift 6
constants=${EQUIV_CONSTANTS:-}
removed=${EQUIV_REMOVED:-}

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
if [ -n "$removed" ]; then
    ${PYTHON:-python3} scripts/drop_outputs.py "$netlist" "$work/in/netlist.v" "$top" $removed
else
    cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

. tools/equivalence_common.sh

lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
box_flags=""
for box in $boxes; do box_flags="$box_flags --blackbox $box"; done
for port in $removed; do box_flags="$box_flags --remove-port $port"; done
${SYNTH_BIN:-gatesyn} ref --top "$top" $lib_flags $box_flags -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: "
    yaml_list $libs
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: "
    yaml_list $clocks
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        # Several clocks turn the control rule off, so glitches and crossings are not checked here.
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        printf "constants: {"
        separator=""
        for constant in $constants; do
            printf "%s%s: %s" "$separator" "${constant%%=*}" "${constant#*=}"
            separator=", "
        done
        echo "}"
    fi
    echo "hints: ['in/stages']"
    if [ -n "${EQUIV_THREADS:-}" ]; then
        echo "threads: $EQUIV_THREADS"
    fi
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
${EQUIV_BIN:-eqcheck} --config job.yaml > equivalence.log 2>&1 || { tail -n 5 equivalence.log; exit 1; }
grep -h "Verdict" equivalence.log
