source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the supply layers no resistance, which stops the drop analysis. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock nets are estimated as M5 wires, the layer of the trunk, in place of the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5
