# trk_cluster, functional mode (times in ps, loads in fF)

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# port budgets
# Each port is registered on both sides of the boundary. The top gets 600 ps of the cycle and the
# partition the rest; doc/budgets.rst derives the split, which holds in all four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n cluster_id* bw_valid bw_band* bw_row* bw_data* bw_replay
                            epoch_valid epoch_sample* meas_ready host_req host_write host_addr* host_wdata*}]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_outputs [get_ports {bw_credit meas_valid meas_last meas_data* host_ack host_error host_rdata* irq}]
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
