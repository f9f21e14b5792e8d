# Wire parasitics for placement estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# estimate clock wires on M5
# The platform's clock figure is an average over the lower layers, about 2.7 times the resistance of M5,
# where the tree is routed.
set_wire_rc -clock -layer M5

# give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the power analysis of the top's mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
