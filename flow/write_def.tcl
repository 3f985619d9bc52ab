# Saved stage to DEF, for sign-off, pictures and the floorplan check, and to a
# netlist where VERILOG names one
read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(VERILOG)]} {
    write_verilog $::env(VERILOG)
}
