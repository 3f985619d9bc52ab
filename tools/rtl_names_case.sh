#!/bin/bash
# Register-naming case: synthesis, a stock layout and the sign-off rtl check
# (BUILD_DIR NAME TOP SDC STAGE SOURCES...). STAGE is finish for the whole
# stock flow or floorplan for the larger cases, whose DEF is then the floorplan's.
set -euo pipefail

build=$1
name=$2
top=$3
sdc=$4
stage=$5
shift 5

case_dir=$PWD/tests/cases/rtl_names
work=$build/$name
mkdir -p "$work/synth"

sed "s/-top isp_top/-top $top/" tools/synth.tcl > "$work/synth.tcl"
gatesyn "$work/synth.tcl" "$work/synth" "$PWD/$sdc" "$@" > "$work/synth/synth.log" 2>&1 \
    || { tail -5 "$work/synth/synth.log"; exit 1; }

layout=$work/layout
results=$layout/results/asap7/$top/base
mkdir -p "$results"
cp "$work/synth/isp_top.v" "$results/1_2_yosys.v"
cp "$sdc" "$results/1_2_yosys.sdc"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$case_dir/config.mk" \
    CASE_TOP="$top" CASE_SDC="$PWD/$sdc" SYNTH_NETLIST="$results/1_2_yosys.v" \
    WORK_HOME="$layout" FLOW_VARIANT=base NUM_CORES=4 OPENROAD_EXE="$(command -v laypnr)" \
    -o "$results/1_2_yosys.v" -o "$results/1_2_yosys.sdc" "$stage" > "$layout/flow.log" 2>&1 \
    || { tail -5 "$layout/flow.log"; exit 1; }
if [ "$stage" = floorplan ]; then
    ODB=$results/2_floorplan.odb DEF=$results/6_final.def \
        laypnr -exit -no_init -threads 4 flow/write_def.tcl > "$layout/def.log" 2>&1
fi

status=0
signoff run "$case_dir/rtl_names_$name.toml" --only rtl -v --out "$work/signoff" > "$work/signoff.log" 2>&1 || status=$?
grep -v "^SIGNOFF" "$work/signoff.log" | head -12
exit $status
