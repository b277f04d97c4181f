# M8 and M9 carry only the supply grid, and the platform gives them no resistance, which stops
# the drop analysis. The values come from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
