# ======================================================================
#  shift.sdc                 scan shift mode of dwm_top
# ======================================================================
# Units are ps and fF, as the ASAP7 libraries give them.

# ----------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
#  Scan ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# The scan enable is timed here rather than held at 1: held, it would be
# constant in every mode, and OpenSTA would pass no edge through the
# clock gates whose test enable it drives.
set_input_delay  {*}$core -max 4000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$apb  -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb  -min 0    -add_delay [get_ports scan_en]

# The tester drives scan_en against both shift clocks, and each register
# takes it against its own clock. Against the other clock it still needs
# a bound, in place of the 1 ns crossing bound below. The enable tree to
# 8,300 pins takes about 0.5 ns at SS after placement, so the 4 ns input
# delay and the tree are bounded at 6 ns, which leaves 1.5 ns for routing
# and repair and stays inside the 10 ns shift period.
set_max_delay 6000 -ignore_clock_latency -from [get_clocks clk]     -through [get_ports scan_en] -to [get_clocks apb_clk]
set_max_delay 6000 -ignore_clock_latency -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Chains 0 to 6 shift on clk and chain 7 on apb_clk.
set_input_delay  {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$apb  -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb  -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
#  Functional ports
# ----------------------------------------------------------------------

# Functional ports keep their functional budgets, which a 10 ns clock
# meets with room, so that no port is left unconstrained.
set_input_delay  {*}$core -max 400 [get_ports {lane0_* lane1_*} -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports {lane0_* lane1_*} -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core -min 0   [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core -max 450 [get_ports link_tx_*]
set_output_delay {*}$core -min 0   [get_ports link_tx_*]
set_input_delay  {*}$core -max 450 [get_ports link_rx_*]
set_input_delay  {*}$core -min 0   [get_ports link_rx_*]
set_output_delay {*}$core -max 550 [get_ports rc_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports rc_* -filter "direction == output"]
set_input_delay  {*}$core -max 550 [get_ports rc_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports rc_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports cpl_*]
set_output_delay {*}$core -min 0   [get_ports cpl_*]
set_input_delay  {*}$apb  -max 4000 [get_ports apb_p* -filter "direction == input"]
set_input_delay  {*}$apb  -min 0    [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb  -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb  -min 0    [get_ports apb_p* -filter "direction == output"]

# ----------------------------------------------------------------------
#  Asynchronous inputs and crossings
# ----------------------------------------------------------------------

# Each reset is an asynchronous input sampled by its own two-flop
# synchronizer, so it is bounded to one core period instead of a budget.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# The two shift clocks stay asynchronous. Paths between them are bounded
# to one functional core period, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The status snapshot back to the APB side is bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
