# gatesyn script: isp_top at the slow corner, flat, for the layout flow
# Words: output folder, functional SDC, then the RTL sources with packages first.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count 4

# Standard cells at SS, all three Vt flavours, then the SRAM views
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Cells
# The flow swaps every flip-flop for its scan twin after the floorplan, so only
# flops with an SDFH twin may be used (DFFHQx4 has none). Scan flops and the
# larger clock gates are left to the flow, and ICGx1 serves the inferred gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_R}
set_tie_cells -per_port

# Vt mix
# Each SLVT twin counts 12% larger than it is (0.04 by default), which keeps
# SLVT near a quarter of the cells, under the 35% limit with room for repair.
set_layout_estimate -figures {leak_price 0.12}

# Registers keep their names and values for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leaf clock gates on register banks
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top isp_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
# The inner stages and the hints guide the equivalence proofs (tools/equiv.sh)
synthesize -stages $out_dir/stages

report_results
write_netlist $out_dir/isp_top.v
write_hints $out_dir/hints
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

# Vt share of the standard cells
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
}
set standard 0
foreach count [dict values $flavours] {
    incr standard $count
}
set report [open $out_dir/vt.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
close $report
