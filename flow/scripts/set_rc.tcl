# ============================================================================
# set_rc.tcl
# Layer parasitics with clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# to M7, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply straps. The platform gives them no
# resistance, which stops the grid analysis (PSM-0021). Values from the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
