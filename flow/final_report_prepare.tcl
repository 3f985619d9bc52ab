# M8 and M9 resistance for the final grid analysis
# The platform leaves both layers at zero, which stops the analysis with
# PSM-0021. The values are the extraction rules' for the least width (ohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
