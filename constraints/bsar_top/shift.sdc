# Top level, scan shift mode (ps, fF)

# Clocks from the tester
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Mode
# The tester holds scan_en and test_mode high for the whole shift, so every scan flop takes its
# scan input, every clock gate is open and the reset synchronizers are released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port at 40% of the shift period
# The top's own scan pins are timed against both clocks, because its chains hold ring_clk flops too.
set shift_budget [expr {0.4 * $shift_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in_top*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out_top*}]
set core_inputs [get_ports {cell_* grant* scan_sel* scan_in_*}]
set core_outputs [get_ports {credit_* block* bist_done bist_fail scan_out_*}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max $shift_budget -add_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget -add_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 -add_delay $ring_outputs

# Asynchronous inputs
# The resets assert asynchronously and are released through a synchronizer in each clock
# domain, and bist_start goes through a synchronizer too. Each is bounded to one shift period
# and needs no hold.
set async_inputs [get_ports {core_rst_n ring_rst_n bist_start}]
# A clocked start lets the bound below reach the first synchronizer stages, which would
# otherwise be unconstrained endpoints.
set_input_delay -clock core_clk 0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs $shift_period
set_false_path -hold -from $async_inputs

# Core and ring crossings
# The tester runs both clocks at the shift period, but their edges are not aligned. A crossing is
# bounded to one shift period and needs no hold check, because no chain mixes the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $shift_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
