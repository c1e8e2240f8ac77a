# ============================================================================
# pins.tcl
# Signal pins at the positions of release 1.1
# ============================================================================

# The ports, pin positions and outline are kept from release 1.1.
# flow/pin_positions.tcl is generated from its final DEF by
# flow/pin_positions.py.
source flow/pin_positions.tcl
