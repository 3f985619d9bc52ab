# Outline from the synthesized netlist, before the floorplan is initialized
#
# The core is a 3:2 rectangle (width:height) at 62% starting utilization:
#   core area = (standard cells + scan growth + macros) / 0.62
#   height = sqrt(core area / 1.5), width = 1.5 x height
# Scan growth is what every flop gains when the flow swaps it for its SDFH
# twin after the floorplan (DFFHQNx1 0.292 um2 to SDFHx1 0.365 um2).
# For example, the first synthesis at two lanes gave 37,541 um2 of cells,
# 2,544 um2 of scan growth on 34,900 flops and 11,842 um2 of macros:
#   core area = 51,927 / 0.62 = 83,753 um2, height 236.3 um, width 354.4 um.
#
# The height is rounded to whole rows (0.27 um) and the width to sites
# (0.054 um), so the utilization lands within a few tenths of 62%. The margin
# between die and core is 2.16 um, a whole number of rows, sites and M4 tracks,
# so that macros flush with the core edges keep their pins on M4 tracks.

set target_utilization 0.62
set aspect 1.5
set row_height 0.27
set site_width 0.054
set margin 2.16

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
        set twin [$db findMaster $twin_name]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        incr flops
    }
}

# Since the RTL freeze (cb6d86d) the outline is fixed at the core that this
# rule gave for the frozen netlist, 919 rows by 6,893 sites (372.222 x
# 248.130 um), so that a later netlist keeps the outline that the parent
# plans with. The rule's own size is still printed for comparison.
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set rule_rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set rule_sites [expr {round($aspect * $rule_rows * $row_height / $site_width)}]
set rows 919
set sites 6893
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: the rule gives %d rows and %d sites for this netlist; the frozen outline has %d and %d" \
    $rule_rows $rule_sites $rows $sites]

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2 on %d flops, macros %.1f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%" \
    $core_width $core_height $rows $sites [expr {100.0 * $utilization}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

# Kept cells
# The reset selects are built from instantiated cells (isp_reset_select), so
# that no cover of them joins a reset port to its domain's registers outside
# the synchronizer. No repair may resize, swap or remove them.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset\.u_\w+_select\.u_\w+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Floorplan: $kept reset select cells kept"
if {$kept != 12} {
    error "Floorplan: expected 12 reset select cells (four selects of three cells), found $kept"
}
