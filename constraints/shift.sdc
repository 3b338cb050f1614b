# ============================================================================
# shift.sdc
# Scan shift mode at 100 MHz
# ============================================================================

set core_period 10000

# Scan enable high through the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
