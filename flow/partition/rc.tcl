# Wire parasitics before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at about 51 ohm/um, well above M4 and
# M5, where the tree is routed. Use M5's figures so the tree is sized for the
# wire it gets.
set_wire_rc -clock -layer M5
