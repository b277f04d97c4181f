# eq_cluster functional mode (ps, fF), the 900 ps speed grade

# core clock
create_clock -name clk -period 900 -waveform {0 450} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
# axi_clk is clk divided by two in the chip's clock generator. It is defined on its own port with
# the same source phase, so that each rising edge lines up with every second rising edge of clk.
create_clock -name axi_clk -period 1800 -waveform {0 900} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# clk and axi_clk crossings
# The chip delivers axi_clk within 40 ps of its aligned clk edge, so paths between the two clocks
# carry those 40 ps on top of the usual margins. Both clocks are timed together, with no groups.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 70
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 70
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 48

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

# samples from the converter front end, south edge
set_input_delay {*}$core -max 450 [get_ports sample_in*]
set_input_delay {*}$core -min 0 [get_ports sample_in*]

# equalized samples to forward error correction, north edge
set_output_delay {*}$core -max 400 [get_ports eq_out*]
set_output_delay {*}$core -min 0 [get_ports eq_out*]

# overlap with the abutted clusters, west and east edges: 350 ps inside each cluster, so the lane
# holds the seam's skew to 200 ps of the 900 ps cycle; -50 ps minimum for the hold window
set_input_delay {*}$core -max 550 [get_ports overlap_in*]
set_input_delay {*}$core -min -50 [get_ports overlap_in*]
set_output_delay {*}$core -max 550 [get_ports overlap_out*]
set_output_delay {*}$core -min -50 [get_ports overlap_out*]

# AXI4-Lite slave, west edge, and master, east edge
# In a lane, axi_clk at the seam can be 280 ps early or 180 ps late at the east cluster (the clk
# window widened by 40 ps at each side). The slave keeps 1.0 ns each way and the master takes the
# extra 80 ps, so the maxima of two abutted clusters cover the period plus the early skew. The
# minima cover the late skew of the receiving side: 180 ps for requests at the master's outputs,
# and 280 ps for responses and readies, split as -100 ps at the slave and -180 ps at the master.
set slave_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set slave_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$config -max 1000 $slave_inputs
set_input_delay {*}$config -min 0 $slave_inputs
set_output_delay {*}$config -max 1000 $slave_outputs
set_output_delay {*}$config -min -100 $slave_outputs

set master_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp*}]
set master_outputs [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_bready m_axi_arvalid m_axi_araddr* m_axi_rready}]
set_input_delay {*}$config -max 1000 $master_inputs
set_input_delay {*}$config -min -180 $master_inputs
set_output_delay {*}$config -max 1080 $master_outputs
set_output_delay {*}$config -min -180 $master_outputs

# test access, 30% of the period: chains 0 to 3 on clk, chain 4 on axi_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 270 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 270 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$config -max 540 [get_ports {scan_in[4]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$config -max 540 [get_ports {scan_out[4]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[4]}]

# resets
# rst_n and axi_rst_n are asynchronous at the pins and reach only the asynchronous resets of their
# two-flop synchronizers, which assert at once and release on a clock edge. A max delay of one
# period of the domain bounds the wire from the pin. Hold and removal are not checked, because the
# pins carry no timing relative to either clock.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1800 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# axi_rst_out_n is the AXI reset synchronizer's output, passed to the next cluster's axi_rst_n, where
# it again reaches only a synchronizer's asynchronous resets. Its assertion runs through from
# axi_rst_n at once and its release leaves a flop of the synchronizer on an axi_clk edge, so one
# period bounds the wire to the pin in both cases, as at axi_rst_n, and hold is not checked.
set_max_delay -ignore_clock_latency 1800 -to [get_ports axi_rst_out_n]
set_false_path -hold -to [get_ports axi_rst_out_n]
