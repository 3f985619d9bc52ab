# Scan insertion, part two: 16 chains stitched by location after the first global placement
#
# Chains 0 to 14 take the clk registers, gated or not, and chain 15 the pclk
# registers. The clk registers are cut into 15 vertical strips of equal count.
# Each chain climbs the west half of its strip and comes back down the east
# half, so it starts and ends near the south edge where the scan pins go.
# SDFH shifts through QN, so every stage inverts: the shift pattern at
# scan_out[i] is inverted when chain i has an odd length.
#
# A synchronizer's first stage is always followed in its chain by its own
# second stage. It then feeds nothing but that flop, which the crossing check
# requires, and a chain can never end on it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clk_chains 15

# Clock port that a register pin hangs from, through gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Net on a pin, made if the pin is open
proc pin_net {block term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Scan flops by clock, each synchronizer pair as one unit
set units {clk {} pclk {}}
set partners {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {[string match *sync_stage1* $name]} {
            set second [$block findInst [string map {sync_stage1 sync_stage2} $name]]
            if {$second eq "NULL"} {
                error "Scan stitch: no second stage for $name"
            }
            dict set partners $name $second
        }
    }
}
set taken {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $taken $name]} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $partners $name]} {
        set second [dict get $partners $name]
        lappend unit $second
        dict set taken [$second getName] 1
    } elseif {[string match *sync_stage2* $name] && [dict exists $partners [string map {sync_stage2 sync_stage1} $name]]} {
        continue
    }
    dict set taken $name 1
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk pclk}} {
        error "Scan stitch: $name is clocked from '$root', not from clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend units $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $unit]
}

# Chains 0 to 14: vertical strips of equal register count
set clk_units [lsort -real -index 0 [dict get $units clk]]
set total 0
foreach unit $clk_units {
    incr total [llength [lindex $unit 2]]
}
set chains {}
set chain {}
set count 0
set index 0
foreach unit $clk_units {
    lappend chain $unit
    incr count [llength [lindex $unit 2]]
    if {$index < $clk_chains - 1 && $count >= ($index + 1) * double($total) / $clk_chains} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain
if {[llength $chains] != $clk_chains} {
    error "Scan stitch: [llength $chains] clk chains instead of $clk_chains"
}
lappend chains [lsort -real -index 0 [dict get $units pclk]]

# Order within a chain: north up the west half, south down the east half
proc serpentine {strip} {
    set middle [expr {[llength $strip] / 2}]
    set west [lsort -real -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set east [lsort -real -decreasing -index 1 [lrange $strip $middle end]]
    set flops {}
    foreach unit [concat $west $east] {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
for {set chain_index 0} {$chain_index < 16} {incr chain_index} {
    set flops [serpentine [lindex $chains $chain_index]]
    if {![llength $flops]} {
        error "Scan stitch: chain $chain_index is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set previous [pin_net $block $scan_in "scan_in\[$chain_index\]"]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $block [$flop findITerm QN] "[$flop getName]_scan"]
        puts $report "$chain_index $position [$flop getName]"
        incr position
    }

    # The RTL ties scan_out low; its tie cell goes with the old net.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach term [$old getITerms] {
            set tie [$term getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set clock [expr {$chain_index < $clk_chains ? "clk" : "pclk"}]
    puts "Scan stitch: chain $chain_index on $clock, $position flops"
}
close $report
