# Wire and layer values

source $platform_dir/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of about 51 ohm/um is far above the upper layers that the tree is routed on.
set_wire_rc -clock -layer M5

# Give the power layers resistance
# The platform leaves M8 and M9 without it, which stops the drop analysis. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
