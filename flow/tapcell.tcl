# Row cuts around the macros, end caps and well taps
#
# Rows stop one site short of a macro's side (MACRO_ROWS_HALO_X). Run right
# up to it, the M1 and M2 rails either touched the macro's obstructions or
# ended 14 nm from them, because the macros are not a whole number of sites
# wide, and the router's check marked every rail end. Above and below each
# macro two rows stay empty.

set tap_master TAPCELL_ASAP7_75t_R

tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
