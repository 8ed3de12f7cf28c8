# Top level, BIST mode (ps, fF)

# Clocks
set core_period 941
set ring_period 8000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Mode
# BIST runs with the scan controls low, so the scan muxes and clock-gate test pins are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The BIST controller holds every partition in BIST mode for the whole run. Its mode register
# (only output QN, so the pin takes the opposite value) and the partitions' mode pins are held,
# because a case value does not pass through the channel flops between them.
set_case_analysis 0 [get_pins {u_bist_ctrl.bist_mode$*/QN}]
set_case_analysis 1 [get_pins {u_ingress/bist_mode u_slice*/bist_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# NPU cell bus and credits
set_input_delay {*}$core_outside -max 400 [get_ports cell_*]
set_input_delay {*}$core_outside -min 0 [get_ports cell_*]
set_output_delay {*}$core_outside -max 450 [get_ports credit_*]
set_output_delay {*}$core_outside -min 0 [get_ports credit_*]

# Shim grants and blocks
set_input_delay {*}$core_outside -max 470 [get_ports grant*]
set_input_delay {*}$core_outside -min 0 [get_ports grant*]
set_output_delay {*}$core_outside -max 420 [get_ports block*]
set_output_delay {*}$core_outside -min 0 [get_ports block*]

# Register ring at 40% of its period
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# BIST status levels at 40% of the core period
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]

# Scan pins
# The tester moves the scan pins only in shift mode, so at speed they get a token 10% of the
# period outside. The top's own chains hold ring_clk flops too, so its pins are timed against
# both clocks.
set scan_budget [expr {0.1 * $core_period}]
set scan_inputs [get_ports {scan_sel* scan_in_*}]
set scan_outputs [get_ports scan_out_*]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_in_top*]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_in_top*]
set_output_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_out_top*]
set_output_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_out_top*]
# Each of the top's chains holds flops of one clock, and each scan_in_top pin carries a delay for
# both clocks, one for each kind of chain. From a pin's core_clk delay into a ring_clk chain head
# nothing is captured in this mode (scan_en is held 0) or any other: the ring_clk chains are timed
# against the pins' ring_clk delays above. The core_clk delay counts from the core registers' mean
# arrival (784 ps at SS), which the crossing bound below does not take off, and that failed setup
# into the ring_clk chain heads by 33 ps (run T1). These paths keep a bound of two core periods;
# their hold is cut with the rest of the crossing.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_in_top*] \
  -to [get_clocks ring_clk] [expr {2 * $core_period}]

# Asynchronous inputs
# The resets assert asynchronously and are released through a synchronizer in each clock
# domain, and bist_start goes through a synchronizer too. Each is bounded to one core period
# so that the pin reaches every first stage well inside a cycle of either clock, and needs no hold.
set async_inputs [get_ports {core_rst_n ring_rst_n bist_start}]
# A clocked start lets the bound below reach the first synchronizer stages, which would
# otherwise be unconstrained endpoints.
set_input_delay -clock core_clk 0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Core and ring crossings
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer, or is a
# word held still until a synchronized toggle qualifies it, so each path is bounded to one core
# period and needs no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
