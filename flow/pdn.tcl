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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing of V6 to V8 (45 to 57 nm),
# so the cuts are spread to the widest pitch that any of them needs.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
# Their supply pins are M4 bars across the whole macro; the M5 straps of the
# core grid cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}
