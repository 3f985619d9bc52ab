# Pin sides, before the pin placer runs
#
# Inputs enter on the west, results leave in the middle of the east edge, and
# APB and scan sit on the south edge. The macros reach the die edges on M4 and
# below, so every side keeps its pins off the stretches that a macro covers.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set clearance 1.0

proc ports {block pattern} {
    set names {}
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return $names
}

# Macro stretches along each edge
set west_top $die_height
set east_spans {}
set south_end $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$x0 - [$core xMin] / double($dbu) < 0.01} {
        set west_top [expr {min($west_top, $y0 - $clearance)}]
    }
    if {[$core xMax] / double($dbu) - $x1 < 0.01} {
        lappend east_spans [list $y0 $y1]
    }
    if {$y0 - $core_bottom < 0.01} {
        set south_end [expr {min($south_end, $x0 - $clearance)}]
    }
}

# East: the free stretch between lane stores that lies nearest the middle
set gaps {}
set bottom 0.0
foreach span [lsort -real -index 0 $east_spans] {
    lappend gaps [list $bottom [expr {[lindex $span 0] - $clearance}]]
    set bottom [expr {[lindex $span 1] + $clearance}]
}
lappend gaps [list $bottom $die_height]
set middle [expr {$die_height / 2}]
set east_gap {}
foreach gap $gaps {
    lassign $gap low high
    if {$high - $low < 20.0} {
        continue
    }
    set distance [expr {$low <= $middle && $middle <= $high ? 0 : min(abs($low - $middle), abs($high - $middle))}]
    if {$east_gap eq "" || $distance < [lindex $east_gap 2]} {
        set east_gap [list $low $high $distance]
    }
}
lassign $east_gap east_low east_high

# Core clock at mid-height of the west edge
# Where the sample store reaches below mid-height, clk goes just under it, so
# that its wire does not have to climb over the macro.
set clk_y [expr {min($die_height / 2, $west_top)}]
place_pin -pin_name clk -layer M4 -location [list 0 $clk_y] -force_to_die_boundary

set_io_pin_constraint -pin_names [concat rst_n [ports $block smp_*] [ports $block job_*]] \
    -region [format "left:%.2f-%.2f" $core_bottom $west_top]
set_io_pin_constraint -pin_names [ports $block res_*] \
    -region [format "right:%.2f-%.2f" $east_low $east_high]
set_io_pin_constraint -pin_names [concat pclk presetn [ports $block apb_*] [ports $block scan_*]] \
    -region [format "bottom:%.2f-%.2f" 0.0 $south_end]

puts [format "Pins: clk at y %.2f, west up to %.2f, east %.2f..%.2f, south up to x %.2f" \
    $clk_y $west_top $east_low $east_high $south_end]
