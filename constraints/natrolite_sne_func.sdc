# Natrolite-SNE functional mode

# Clocks
create_clock -name core_clk -period 889 -waveform {0 444.5} [get_ports core_clk]

# Define cfg_clk on its own port, because the chip divides core_clk by two
# outside the block. Its rising edges line up with every second core_clk edge,
# so the two clocks are timed together and no clock groups are set.
create_clock -name cfg_clk -period 1778 -waveform {0 889} [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# Add 25 ps between the clocks, both ways, for the skew that the chip may leave
# between the two clock ports. Setup takes the cfg_clk figure in both
# directions because one edge of every such path is a cfg_clk edge.
set_clock_uncertainty -setup 78 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 78 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because fakeram_256x64 has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan_en low, because functional mode never shifts and the scan path
# through every scan flop would otherwise be timed as a functional path.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Load the mean clock arrival procedures
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Query and point write inputs
set stream_inputs [get_ports {qry_valid qry_data[*] pw_valid pw_slot[*] pw_point[*] nrm_ready}]
set_input_delay {*}$core_outside -max 356 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

# Core reset and scan inputs
set core_control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 356 $core_control_inputs
set_input_delay {*}$core_outside -min 0 $core_control_inputs

# Handshake and normal outputs
set core_outputs [get_ports {qry_ready pw_ready nrm_valid nrm_data[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 445 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite inputs and reset
set axi_inputs [get_ports {axi_aresetn axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set_input_delay {*}$cfg_outside -max 980 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs

# AXI4-Lite outputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_output_delay {*}$cfg_outside -max 980 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
