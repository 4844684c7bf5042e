# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is mostly routed. The platform's figure of 51 ohm/um
# is nearly three times M5's and lengthens the tree.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the power grid
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
