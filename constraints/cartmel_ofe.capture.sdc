# Block top, scan capture mode

# Capture clocks, at the shift rate
# clk and reg_clk stay asynchronous to each other, as in shift. The tester pulses each from its own
# pin with no phase relation between them, and every functional path from one to the other passes a
# sync_2ff or is held by the register port handshake, so capture never relies on a timed crossing.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan capture: scan enable low, so every scan flop takes its functional input. The block has no clock gates.
set_case_analysis 0 [get_ports scan_en]
# Scan capture: test mode on, so the reset synchronizers are bypassed as in shift
set_case_analysis 1 [get_ports test_mode]

# Neighbour drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports keep the functional share of the period
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {ev_data[*] ev_valid hist_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {ev_data[*] ev_valid hist_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4000 [get_ports {ev_ready hist_data[*] hist_valid hist_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {ev_ready hist_data[*] hist_valid hist_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chain 7 holds the register port's flops alone, so its ports belong to reg_clk
set_input_delay {*}$register -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# Resets
# With test_mode at 1 the reset synchronizers pass their pins through, so the tester drives the reset
# of every register straight from rst_n and reg_rst_n, asynchronously as in the other modes. Each gets a
# zero delay on its own clock so that it is no unclocked input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# The core reset pin is asynchronous in capture: one capture period bounds it
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# The core reset pin is asynchronous in capture and has no hold check
set_false_path -hold -from [get_ports rst_n]
# The register port reset pin is asynchronous in capture: one capture period bounds it
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
# The register port reset pin is asynchronous in capture and has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request level and the core state cross into clk through sync_2ff, and the address and write data
# are held while the request is up, so one capture period bounds these paths.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
# From reg_clk to clk the synchronizers take the place of a hold check
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level crosses back through sync_2ff and the read data are held until the request
# falls, so one capture period bounds them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
# From clk to reg_clk the synchronizers take the place of a hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
