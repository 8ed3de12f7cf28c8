# Slice partition, functional mode (ps, fF)

# Core clock
set core_period 941
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The kit gives this macro a typical view only, so its delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# Mission mode holds the scan controls low, so the scan muxes and clock-gate test pins are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The BIST controller leaves the partition in mission mode, so every collar takes its
# functional inputs.
set_case_analysis 0 [get_ports bist_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Forward bus from the ingress or the neighbouring slice
set_input_delay {*}$outside -max 570 [get_ports {fwd_valid fwd_head* fwd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fwd_valid fwd_head* fwd_data*}]

# Feedthrough to the far slice
set_output_delay {*}$outside -max 383 [get_ports fwdo_*]
set_output_delay {*}$outside -min 0 [get_ports fwdo_*]

# Grants and blocks at the shim pins on the south edge
set_input_delay {*}$outside -max 510 [get_ports grant_*]
# The grants come straight from the top's ports, timed there against the top's registers over
# some 300 ps of the top's clock tree (at FF) with 5% derates on each side, which this level does
# not see. With a hold budget of 0 here, the top missed hold by up to 24 ps at FF on these pins,
# with 7 ps left to share between them and the blocks (layout run T2). The grants therefore keep
# 30 ps of hold in hand, which 5% of 300 ps on both clock paths takes.
set_input_delay {*}$outside -min -30 [get_ports grant_*]
set_output_delay {*}$outside -max 460 [get_ports block_*]
set_output_delay {*}$outside -min 0 [get_ports block_*]

# Channel pipeline flops of the top
set channel_inputs [get_ports {core_rst_n cfg_in_* cfg_clear bist_start}]
set channel_outputs [get_ports {fwd_credit rel_* cfg_out_* bist_done bist_fail bist_idle}]
set_input_delay {*}$outside -max 376 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 376 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Scan pins, shared by the four slices
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Slice number
# The top ties slice_id to each instance's number, so it never changes while the slice runs. It
# has no budget of its own and is bounded to two periods, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports slice_id*] [expr {2 * $core_period}]
set_false_path -hold -from [get_ports slice_id*]
