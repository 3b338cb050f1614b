# ============================================================================
# pongola_kvc_nb8.toml
# Sign-off configuration of the eight-bank block
# ============================================================================

include = ["signoff/pongola_kvc_nb8.limits.toml", "signoff/power_sources_nb8.toml"]
design  = "nb8/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/nb8/pongola_kvc_nb8/1_synth.v"
odb   = "build/nb8/pongola_kvc_nb8/6_final.odb"
gds   = "build/nb8/pongola_kvc_nb8/6_final.gds"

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
# Macros and their behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["build/nb8/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/nb8/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/nb8/tb/models/fakeram7_256x32.sv"]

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
