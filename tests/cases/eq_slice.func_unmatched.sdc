# Test input of the hand-off SDC check: slice constraints that name a port the slice lacks
# (window_input) and leave scan_out without an output delay, so that the check must report an
# unmatched object, inputs without a budget and unconstrained endpoints.

create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_input_delay -clock clk -max 834.59 [get_ports window_input*]
set_input_delay -clock clk -min 234.59 [get_ports window_input*]

set control_inputs [get_ports {rst_n bcast_in* ctl_in* scan_en scan_in*}]
set_input_delay -clock clk -max 734.59 $control_inputs
set_input_delay -clock clk -min 234.59 $control_inputs

set north_outputs [get_ports {slice_out* grad_out* grad_valid}]
set_output_delay -clock clk -max 265.41 $north_outputs
set_output_delay -clock clk -min -234.59 $north_outputs
