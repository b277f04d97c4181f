# eq_cluster scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk is divided from clk in the chip and shifts at the same rate, with the same source phase.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# clk and axi_clk crossings
# The chip delivers axi_clk within 40 ps of its aligned clk edge, so paths between the two clocks
# carry those 40 ps on top of the usual margins. Both clocks are timed together, with no groups.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 70
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 70
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 48

# scan enable
# Shift mode holds scan_en asserted, so every scan flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10%. They stand inside the slices, whose own
# views cover every corner, and are loaded only when the cluster is timed flat.
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# port drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival axi_clk]

# core ports, 30% of the period
set core_inputs [get_ports {sample_in* overlap_in* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {eq_out* overlap_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# configuration ports and chain 4, 30% of the period
set config_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
  m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* scan_in[4]}]
set config_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
  m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_bready m_axi_arvalid m_axi_araddr* m_axi_rready scan_out[4]}]
set_input_delay {*}$config -max 3000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 3000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the pins and reach only the asynchronous resets of their
# two-flop synchronizers, which assert at once and release on a clock edge. A max delay of one
# functional period of the domain bounds the wire from the pin. Hold and removal are not checked,
# because the pins carry no timing relative to either clock.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1800 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# axi_rst_out_n passes the AXI reset on to the next cluster's synchronizer, bounded as axi_rst_n is.
set_max_delay -ignore_clock_latency 1800 -to [get_ports axi_rst_out_n]
set_false_path -hold -to [get_ports axi_rst_out_n]
