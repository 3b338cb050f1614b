# ============================================================================
# flow.sdc
# Implementation constraints covering both modes
# ============================================================================
# The flow times the functional clock with scan_en free, so both the
# functional and the shift paths into every scan flop are timed, and the
# short flop-to-flop shift paths get hold repair.

set core_period 889

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]

# Scan ports switch only at the 100 MHz shift clock, where the shift mode's
# own constraints time their setup. Here only their hold checks are kept.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
