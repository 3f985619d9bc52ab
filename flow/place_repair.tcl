# Setup repair on the global placement, ahead of legalization
#
# The flow repairs timing only after the clock tree. Repairing here already,
# with ideal clocks and placement wires, lets the placed design be judged
# against the period and gives the tree a design that is close to closed.
# Hold waits for the tree.

estimate_parasitics -placement

# Staged setup repair
# Where the design misses by over a tenth of the period, one repair call
# judges the target out of reach and takes few steps (layout p21 kept
# -316 ps). The target is therefore brought in from the worst slack in steps
# of 4 % of the period, and the last call aims at the period itself. The
# clock's period comes in seconds, the slack in ps.
set period [expr {1e12 * [[lindex [get_clocks clk] 0] period]}]
set step [expr {0.04 * $period}]
set target [expr {$step * ceil([sta::worst_slack -max] / $step + 1)}]
while {$target < 0} {
    repair_timing -setup -setup_margin $target -repair_tns 100
    puts [format "Setup repair: target %.1f ps, worst slack %.1f ps" $target [sta::worst_slack -max]]
    set target [expr {$target + $step}]
}
repair_timing -setup -repair_tns 100

# Port buffers
# Every port other than a clock meets one buffer and nothing else. The flow
# buffers the ports at global placement, but its design repair can take such
# a buffer out again (rst_n lost its own in run p08), so after the repair
# above any port net with another load or driver gets a buffer. Reserved
# inputs that nothing reads are left alone. From here on the port nets are
# not touched, because later repairs may otherwise move logic onto them (run
# p07, res_ready). Buffers inserted ahead of the repair left it unable to
# resize any cell (run p10). The clock ports are left to the tree.
proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

set block [ord::get_db_block]
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {clk pclk}} {
        continue
    }
    if {[llength [$net getITerms]] == 0} {
        continue
    }
    set others 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            incr others
        }
    }
    if {$others > 0 || [llength [$net getITerms]] != 1} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net
        lappend port_buffers [$port getName]
    }
    $net setDoNotTouch 1
}
puts "Port buffers added: [llength $port_buffers] ([lrange $port_buffers 0 9])"
