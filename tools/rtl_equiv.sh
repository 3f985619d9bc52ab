#!/bin/bash
# Equivalence of a changed RTL module to its frozen version (WORK OLD_DIR NEW_DIR MODULE FILE...)
#
# The frozen module is read as the reference. eqcheck takes only a netlist of
# cells as the candidate, so the changed module is synthesized on its own,
# flat. Synthesis by flags drops constant and merges equal register bits, so
# the registers are left free (mode settled): the outputs agree in every cycle
# once four clocks have passed. With make equiv proving the layout netlist
# equal to the changed RTL, the changed RTL is equal to the frozen one.
set -euo pipefail

work=$1
old_dir=$2
new_dir=$3
module=$4
shift 4

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in AO INVBUF OA SIMPLE; do
    stamp=211120
    [ $group = INVBUF ] && stamp=220122
    libs+=("$nldm/asap7sc7p5t_${group}_RVT_SS_nldm_${stamp}.lib.gz")
done
libs+=("$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

old_sources=()
new_sources=()
for file in "$@"; do
    old_sources+=("$old_dir/$file")
    new_sources+=("$new_dir/$file")
done

gatesyn ref --top "$module" --findings "$work/in/findings.txt" -o "$work/in/old.v" "${old_sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
gatesyn --top "$module" "${lib_args[@]}" --same-polarity --dont-use 'DFFHQx4_*' \
    --stages "$work/in/stages" --hints "$work/in/hints" -o "$work/in/new.v" "${new_sources[@]}" \
    > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 5; }

{
    echo "input_paths:"
    echo "  - ['in/old.v', 'in/old.v.boxes']"
    echo "  - ['in/new.v', 'in/old.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: settled"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -h "Verdict" verdict.txt | cut -c1-300
exit $status
