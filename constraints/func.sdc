# ======================================================================
#  func.sdc                  functional mode of dwm_top
# ======================================================================
# Units are ps and fF, as the ASAP7 libraries give them.

# ----------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan enable low, which also releases the
# test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
#  Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
#  Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical-only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x34} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
#  Core clock interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingest lanes
set_input_delay  {*}$core -max 400 [get_ports {lane0_* lane1_*} -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports {lane0_* lane1_*} -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core -min 0   [get_ports {lane0_ready lane1_ready}]

# link out and link in
set_output_delay {*}$core -max 450 [get_ports link_tx_*]
set_output_delay {*}$core -min 0   [get_ports link_tx_*]
set_input_delay  {*}$core -max 450 [get_ports link_rx_*]
set_input_delay  {*}$core -min 0   [get_ports link_rx_*]

# reference count
set_output_delay {*}$core -max 550 [get_ports rc_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports rc_* -filter "direction == output"]
set_input_delay  {*}$core -max 550 [get_ports rc_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports rc_* -filter "direction == input"]

# completions
set_output_delay {*}$core -max 500 [get_ports cpl_*]
set_output_delay {*}$core -min 0   [get_ports cpl_*]

# scan ports of chains 0 to 6, idle in this mode
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------
#  APB clock interface
# ----------------------------------------------------------------------

set apb [at_mean_arrival apb_clk]

set_input_delay  {*}$apb -max 4000 [get_ports apb_p* -filter "direction == input"]
set_input_delay  {*}$apb -min 0    [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb -min 0    [get_ports apb_p* -filter "direction == output"]

# chain 7 shifts on apb_clk, so its scan ports are timed against it
set_input_delay  {*}$apb -max 400  [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 400  [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
#  Asynchronous inputs and crossings
# ----------------------------------------------------------------------

# Each reset is an asynchronous input sampled by its own two-flop
# synchronizer, so it is bounded to one core period instead of a budget.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# The two clocks are asynchronous. Every path between them ends on a
# synchronizer first stage or on a data register that is held stable
# for the handshake, so it is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The status snapshot back to the APB side is held the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
