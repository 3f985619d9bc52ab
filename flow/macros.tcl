# Macro placement by instance name, for any lane count
#
# Every macro has its pins on M4 along its west edge. A facing pair puts the
# west macro mirrored (MY, pins east) and the east one upright (R0, pins west)
# across a channel that holds the read registers and hold buffers. No macro is
# turned by 90 degrees. Rows beside a macro must be at least 14 um long, or
# the tap cells are left out, so channels and gaps are checked against that.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set track_pitch 0.048
set shortest_row 14.0

proc down_to {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Macros found by name
set sample_banks {}
set lane_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_sample_store\.u_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set sample_banks $bank $inst
    } elseif {[regexp {u_lane\\?\[(\d+)\\?\]\..*u_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
        dict set lane_banks $lane $bank $inst
    } else {
        error "Macro placement: no place planned for $name"
    }
}
if {[dict size $sample_banks] != 4} {
    error "Macro placement: expected 4 sample store banks, found [dict size $sample_banks]"
}
set lanes [dict size $lane_banks]

# Sample store in the north-west corner
# Two facing pairs with 16 um channels, back to back, flush with the north and
# west edges. Each pair holds one region (banks 2r and 2r+1), so the two reads
# of a region meet in one channel.
set sample_width 16.72
set sample_height 84.0
set sample_channel 16.0
set sample_y [down_to [expr {$core_top - $sample_height}] $track_pitch]
dict for {bank inst} $sample_banks {
    set pair [expr {$bank / 2}]
    set side [expr {$bank % 2}]
    set x [expr {$core_left + $pair * (2 * $sample_width + $sample_channel) + $side * ($sample_width + $sample_channel)}]
    set orientation [expr {$side ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $sample_y] -orientation $orientation -exact
}
set sample_right [expr {$core_left + 4 * $sample_width + 2 * $sample_channel}]

# Lane stores along the east edge
# One facing pair per lane, the east macro flush with the east edge. The
# channel is cut so that its rows are exactly 260 sites (14.04 um) long once
# they stop short of both macros (MACRO_ROWS_HALO_X). Lane stores spread from
# the south-east corner (lane 0) to the north-east corner (last lane), so at
# two lanes both channels open toward the middle of the east edge where the
# result packer sits.
set lane_width 33.25
set lane_height 46.8
set row_halo $::env(MACRO_ROWS_HALO_X)
set east_x [expr {$core_right - $lane_width}]
set row_end [expr {$core_left + [down_to [expr {$east_x - $row_halo - $core_left}] $site_width]}]
set row_start [expr {$row_end - ceil($shortest_row / $site_width) * $site_width}]
set west_x [expr {$row_start - ceil($row_halo / $site_width) * $site_width - $lane_width}]
set lane_left $west_x
set previous_top {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lanes == 1} {
        set y $core_bottom
    } else {
        set step [expr {($core_top - $core_bottom - $lane_height) / ($lanes - 1)}]
        set y [expr {$core_bottom + [down_to [expr {$lane * $step}] $track_pitch]}]
    }
    if {$previous_top ne "" && $y - $previous_top < $shortest_row} {
        error [format "Macro placement: lane stores %d and %d leave %.2f um of rows, under %.0f" \
            [expr {$lane - 1}] $lane [expr {$y - $previous_top}] $shortest_row]
    }
    if {$y + $lane_height > $sample_y && $lane_left - $sample_right < $shortest_row} {
        error [format "Macro placement: lane store %d leaves %.2f um of rows beside the sample store" \
            $lane [expr {$lane_left - $sample_right}]]
    }
    place_macro -macro_name [[dict get $lane_banks $lane 0] getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [[dict get $lane_banks $lane 1] getName] -location [list $east_x $y] -orientation R0 -exact
    set previous_top [expr {$y + $lane_height}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts [format "Macro placement: sample store %.2f..%.2f um wide, %d lane stores from x %.2f" \
    $core_left $sample_right $lanes $lane_left]
