# trk_top, scan shift mode (times in ps, loads in fF)

# clocks, each from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
create_clock -name sample_clk -period 10000 [get_ports sample_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 4000 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 4000 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == output"]

# samples
set sample_outside [at_mean_arrival sample_clk]
set_input_delay {*}$sample_outside -max 4000 [get_ports sample_data*]
set_input_delay {*}$sample_outside -min 0 [get_ports sample_data*]

# scan and the rest, on the core clock
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {irq timemark scan_out*}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets
# Each reset pin is asynchronous in this mode too and enters only its domain's two-flop
# synchronizer, so it is bounded by one shift period and has no hold check. The tester holds the
# resets while it shifts.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n sample_rst_n}]

# sample to core crossing
# A captured row is held for 16 sample clocks while its toggle passes a two-flop synchronizer,
# so one shift period bounds both, and hold does not apply.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
