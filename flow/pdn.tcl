# Power grid: M1/M2 rails, sparse M5/M6 straps over cells and macros, M8/M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins for the level above.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rails are thin, so a cell's drop grows with its distance along the rail
# to the next M5 strap. At a pitch of 10.8 the rows in the 16 um macro channels
# got one strap pair, and their ends read the worst drop of the die.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# The offset leaves room for the last pair under the core's top edge, so that
# the top rows get their VSS strap too.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.7
# M8 pairs sit halfway between the M6 pairs, so the M6 to M9 via stacks never
# land on an M8 strap of the other net. Straps of 1 um and wider need 1 um of space.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 7.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 8.1
# M7 carries the current from M8 down to M6. A stack straight from M6 to M9
# left an M7 pad as wide as the M9 strap, over M7's widest legal wire
# (0.64 um), so M7 gets straps of its own: 0.544 um under each M9 strap and
# halfway between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.8 -offset 8.628
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's spacing of 34 nm between cuts is under the deck's 45 nm on V6 to
# V8. V6 uses bars 288 nm long, hence the wide first pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
# Their supply pins are M4 bars across the whole macro; the M5 straps of the
# core grid cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}
