# ============================================================================
# pongola_kvc_eco1.toml
# Sign-off configuration of ECO 1 (READ_HOLDS)
# ============================================================================

include = ["signoff/pongola_kvc_eco1.limits.toml", "signoff/power_sources.toml", "signoff/pongola_kvc_eco1_frozen.toml"]
design  = "eco/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/eco1/synth/1_synth.v"
odb   = "build/eco1/pongola_kvc/6_final.odb"
gds   = "build/eco1/pongola_kvc/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------
# The frozen table, generated from the ECO's change list, is included above.
# No released cell moves. Removed are the 259 replaced cells; the 815
# fillers and decaps whose sites the new cells take are physical cells, which
# the check does not count. Added are 505 logic cells (65 of them fanout
# buffers), 34 registers, 134 scan repeaters and 34 scan delay cells; the
# fillers refilled in the gaps are not counted either. Routed again are the
# 1,119 nets whose pins changed and up to about 400 neighbours that the
# detailed router's repair moves (366 in run r21, 398 in run r25).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 259

[[goal]]
figure = "cells_added"
max    = 707

[[goal]]
figure = "nets_rerouted"
max    = 1525

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco1/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco1/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco1/tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power workload and feed points
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "kvc_cfg_bridge"
text   = ["default: begin"]
reason = "the handshake has three states; no input leads to the fourth encoding"

[[coverage.exclude]]
module = "kvc_register_file"
text   = ["default: begin"]
reason = "the access machine has three states; no input leads to the fourth encoding"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "bits 6:4 of each block-table entry byte are reserved: an entry holds a valid bit and a 4-bit page (interface, block table)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.capture"]
reason = "core reset, asserted and released synchronously through the core reset synchronizer (specification, section 9.2)"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_slave.u_reset_sync.capture"]
reason = "APB reset, asserted and released synchronously through the APB reset synchronizer (specification, section 9.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.cfg_req", "u_cfg_bridge.cfg_ack", "core_in_reset"]
reason = "request and acknowledge of the four-phase configuration bridge, and the core's reset state seen by the APB slave, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.cfg_write", "u_apb_slave.cfg_wdata", "u_apb_slave.cfg_addr"]
to     = ["u_cfg_bridge.access_write", "u_cfg_bridge.access_wdata", "u_cfg_bridge.access_addr"]
reason = "held by the APB slave from the request until the acknowledge falls; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.cfg_error", "u_cfg_bridge.cfg_rdata"]
to     = ["u_apb_slave.apb_pslverr", "u_apb_slave.apb_prdata"]
reason = "held by the bridge from the acknowledge until the request falls; the APB slave captures them when the synchronized acknowledge rises"
