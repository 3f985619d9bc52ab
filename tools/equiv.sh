#!/bin/bash
# Equivalence of a layout or synthesis netlist to the RTL (NETLIST HINTS WORK RTL...)
#
# Scan is held off (scan_en and scan_mode at 0). The stitched chains drive
# scan_out in the layout netlist while the RTL ties it low, so scan_out is
# taken off both sides; the shift simulation covers the chains instead.
set -euo pipefail

netlist=$1
hints=$2
work=$3
shift 3

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        stamp=211120
        [ $group = INVBUF ] && stamp=220122
        libs+=("$nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz")
    done
    libs+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram7_64x256.lib")

# Reference from the RTL, without scan_out
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top isp_top "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Candidate: the netlist with scan_out made an inner wire
python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r'module\s+isp_top\s*\((.*?)\);', text, flags=re.S)
names = [name.strip() for name in header.group(1).split(',')] if header else []
if 'scan_out' not in names:
    sys.exit('scan_out is not a port of isp_top in ' + sys.argv[1])
names.remove('scan_out')
text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+\[15:0\]\s+scan_out;', 'wire [15:0] scan_out;', text, count=1)
if count != 1:
    sys.exit('no declaration of the output scan_out in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PYTHON

# Hard links, since the hints must lie below the job's folder
cp -al "$(realpath "$hints")" "$work/in/hints"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'isp_top'"
    echo "verilog_design2_top: 'isp_top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    # Reads past the end of a table are x in the reference; any value may stand there
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "reset: {rst_n: 0, presetn: 0}"
    echo "reset_cycles: 8"
    echo "hints: ['in/hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails as well
cd "$work"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -h "Verdict" verdict.txt | cut -c1-300
exit $status
