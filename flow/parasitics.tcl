# Wire parasitics for estimation, the platform's with clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, well above the 19 of M5 where
# the tree is routed, and so overstates the insertion delay.
set_wire_rc -clock -layer M5
