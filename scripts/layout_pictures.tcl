# Hand-off pictures of the routed layout: clock tree, supply grid, routing congestion and signal layers

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_def $::env(DEF)

# The viewer tells clock-tree cells from others by the clocks of the timing engine
read_sdc $::env(SDC)

set output $::env(PICTURE_DIR)/$::env(RUN)
set width $::env(WIDTH)
set signal_layers $::env(SIGNAL_LAYERS)

proc draw_views {} {
    global output width signal_layers

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Macro" visible true

    # Clock tree
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    save_image -width $width ${output}_clock_tree.png
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible false

    # Supply grid above the rails, which would fill every pixel
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Special Routing/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/V1" visible false
    gui::set_display_controls "Layers/M2" visible false
    save_image -width $width ${output}_supply_grid.png
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false

    # Signal wires one layer at a time, for a montage
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/*" visible false
    foreach layer $signal_layers {
        gui::set_display_controls "Layers/$layer" visible true
        save_image -width [expr {$width / 3}] ${output}_layer_$layer.png
        gui::set_display_controls "Layers/$layer" visible false
    }
}

proc draw_congestion {} {
    global output width
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $width ${output}_congestion.png
}

gui::show draw_views false

# The congestion map needs the global router's own grid, which a DEF does
# not carry. The router skips nets that have wires, so the signal wires are
# deleted in this throw-away session and the netlist is routed again globally
# with the flow's layers and adjustment.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose
gui::show draw_congestion false
