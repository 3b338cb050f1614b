# ============================================================================
# pongola_kvc.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/pongola_kvc.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/pongola_kvc/1_synth.v"
odb   = "build/pongola_kvc/6_final.odb"
gds   = "build/pongola_kvc/6_final.gds"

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
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
