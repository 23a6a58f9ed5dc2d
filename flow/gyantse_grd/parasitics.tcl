# ============================================================================
# parasitics.tcl : wire parasitics of the top level
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, and the tree builder
# then buffered the top's trunk every few tens of microns. The trunk runs on
# M5 and above (M5: 19 ohm/um), as in the partitions.
set_wire_rc -clock -layer M5
