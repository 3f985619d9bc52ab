# Row cuts around the macros, end caps and well taps
#
# Rows run right up to the west and east edges of the macros, because the lane
# store channels hold rows of only 14.04 um and a shorter row would lose its
# taps. Above and below each macro two rows stay empty.

set tap_master TAPCELL_ASAP7_75t_R

tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 0 \
    -halo_width_y 0.54
