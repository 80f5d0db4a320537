# trk_top, functional mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
# The SoC divides core_clk by two and brings the result in on its own port, so each axi_clk
# rising edge falls on a core_clk rising edge and the two are timed together.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
create_clock -name sample_clk -period 10000 [get_ports sample_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Held low because scan shifts only in the shift mode, and scan_out is gated by scan_en in the RTL,
# so no scan port is timed here.
set_case_analysis 0 [get_ports scan_en]
# Held low because scan_in only reaches the first SI pin of each chain, which is idle while
# scan_en is low; this keeps those pins from standing as unclocked endpoints.
set_case_analysis 0 [get_ports scan_in*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4-Lite, south edge
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 1000 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 1000 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == output"]

# interrupt and time mark, south edge
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 450 [get_ports {irq timemark}]
set_output_delay {*}$core_outside -min 0 [get_ports {irq timemark}]

# samples, west edge
set sample_outside [at_mean_arrival sample_clk]
set_input_delay {*}$sample_outside -max 5000 [get_ports sample_data*]
set_input_delay {*}$sample_outside -min 0 [get_ports sample_data*]

# resets
# Each reset pin is asynchronous and enters only its domain's two-flop synchronizer, so it is
# bounded by one period of that domain and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports sample_rst_n]
set_false_path -hold -from [get_ports sample_rst_n]

# sample to core crossing
# A captured row is held for 16 sample clocks while its toggle passes a two-flop synchronizer,
# so one core period bounds both the toggle and the held row, and hold does not apply.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
