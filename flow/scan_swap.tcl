# Scan insertion, part one: every flop becomes its SDFH twin, after the floorplan
#
# SDFH has the same CLK, D and QN as DFFHQN, plus SE and SI. The flop keeps its
# instance name so that the equivalence and sign-off checks still pair it with
# the RTL register. SE goes to scan_en, and SI stays open until the chains are
# stitched by location after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "Scan swap: scan_en drives nothing in the netlist"
}

# Flops to scan flops
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend unswapped "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $unswapped]} {
    error "Scan swap: flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}

# Clock gates open in shift
# The gates that synthesis inferred have SE tied low; scan_en must open them
# too, or their registers would not shift.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
        incr rewired
    }
}

# Tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}

puts "Scan swap: $swapped flops to scan flops, $rewired clock gates opened by scan_en, $removed tie cells removed"
