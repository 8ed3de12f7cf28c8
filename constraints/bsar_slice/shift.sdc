# Slice partition, scan shift mode (ps, fF)

# Core clock from the tester
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The kit gives this macro a typical view only, so its delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# The tester holds scan_en and test_mode high for the whole shift, so every scan flop takes its
# scan input and every clock gate is open. bist_mode stays free, so the collars are timed both
# ways at the shift period.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port but slice_id at half the shift period
set shift_budget [expr {0.5 * $shift_period}]
set shift_inputs [get_ports {core_rst_n fwd_valid fwd_head* fwd_data* grant_* cfg_in_* cfg_clear bist_mode bist_start scan_in*}]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# The grants keep 30 ps of hold in hand for the top's clock tree, as in the other modes
set_input_delay {*}$outside -min -30 [get_ports grant_*]

# Slice number
# The top ties slice_id to each instance's number, so it never changes while the slice runs. It
# has no budget of its own and is bounded to two periods, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports slice_id*] [expr {2 * $shift_period}]
set_false_path -hold -from [get_ports slice_id*]
