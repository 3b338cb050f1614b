# ============================================================================
# func.sdc
# Functional mode at 1.125 GHz
# ============================================================================

set core_period 889

# Scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan data moves only in shift mode. The scan inputs are held low: a false
# path from them would leave the first flop of each chain with no constrained
# path at all. Each scan output only mirrors the last flop of its chain,
# which no functional receiver reads.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_false_path -to  [get_ports {scan_out[*]}]
