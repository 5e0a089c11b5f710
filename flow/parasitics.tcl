# WIRES
source $platform_dir/setRC.tcl
# The kit's values stop at M7. M8 and M9 carry only the supply straps, and
# the grid's drop analysis needs their resistance from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
