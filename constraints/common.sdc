# ============================================================================
# common.sdc
# Clocks, port budgets and crossings shared by every mode
# ============================================================================
# Units are the cell library's: ps and fF. The mode file sets core_period
# and any case analysis before sourcing this file.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set write_inputs   [get_ports {wr_valid wr_data[*] wr_seq[*] wr_token[*] wr_group[*]}]
set write_outputs  [get_ports {wr_ready}]

set read_inputs    [get_ports {rd_req_valid rd_req_seq[*] rd_req_token[*] rd_req_group[*] rd_rsp_ready}]
set read_outputs   [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*] rd_rsp_error}]

set dma_inputs     [get_ports {dma_req_valid dma_req_write dma_req_page[*] dma_req_beat[*] dma_req_data[*] dma_rsp_ready}]
set dma_outputs    [get_ports {dma_req_ready dma_rsp_valid dma_rsp_data[*] dma_rsp_error}]

set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set reset_inputs   [get_ports {rst_n apb_rst_n}]

# Chains 0 to 14 shift on the core clock, chain 15 on the APB clock
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input    [get_ports {scan_in[15]}]
set apb_scan_output   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000        [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load         10                               [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_clk]

# Write port, west edge
set_input_delay  {*}$core_outside -max 355  $write_inputs
set_input_delay  {*}$core_outside -min 0    $write_inputs
set_output_delay {*}$core_outside -max 355  $write_outputs
set_output_delay {*}$core_outside -min 0    $write_outputs

# Read port, east edge
set_input_delay  {*}$core_outside -max 320  $read_inputs
set_input_delay  {*}$core_outside -min 0    $read_inputs
set_output_delay {*}$core_outside -max 320  $read_outputs
set_output_delay {*}$core_outside -min 0    $read_outputs

# DMA port, north edge
set_input_delay  {*}$core_outside -max 480  $dma_inputs
set_input_delay  {*}$core_outside -min 0    $dma_inputs
set_output_delay {*}$core_outside -max 480  $dma_outputs
set_output_delay {*}$core_outside -min 0    $dma_outputs

# APB, north edge
set_input_delay  {*}$apb_outside  -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside  -min 0    $apb_inputs
set_output_delay {*}$apb_outside  -max 5000 $apb_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_outputs

# Scan, south edge
set_input_delay  {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 3000 $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_input
set_output_delay {*}$apb_outside  -max 3000 $apb_scan_output
set_output_delay {*}$apb_outside  -min 0    $apb_scan_output

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each raw reset is asynchronous to its clock and enters a chain of plain
# flops in its own domain. The zero delay only makes the chain's first stage
# a constrained endpoint; the bound below replaces its setup check.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# Reset inputs are asynchronous: bounded by one core period, no hold check
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold                    -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them goes through the APB
# bridge: request and acknowledge levels into two-flop synchronizers, and
# address, data and read data held stable while the request is up. Each is
# bounded by one core period, and its hold check is removed.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold                    -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold                    -from [get_clocks clk]     -to [get_clocks apb_clk]
