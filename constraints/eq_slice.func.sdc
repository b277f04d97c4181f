# eq_slice functional mode (ps, fF), the 900 ps speed grade

# core clock
create_clock -name clk -period 900 -waveform {0 450} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10%.
set typical_only [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
# Every slice port is a register inside the slice, and one set of budgets serves all eight
# positions, so each budget comes from the worst position in the bus plan. The budgets count from
# the mean clock arrival at the slice's registers (specification, Port budgets, Slice).
#
# window_in gets 600 ps, as at 1.0 GHz. The window leaves an alignment or west register in the
# south strip and may cross two slices and a channel sideways before it rises into this slice; the
# top keeps its time in picoseconds and the slice, whose window register stands at the south edge,
# keeps 300 ps for an input buffer and the register's setup.
# bcast_in, ctl_in and rst_n get 450 ps. They come one short hop from the station above the slice
# in the north strip or from the reset register beside the clock pin, so the cycle is split evenly.
# slice_out, grad_out and grad_valid get 450 ps. Each goes straight north to the top's output
# register or to the station above the slice, and the slice keeps clock-to-output and its own wire.
# scan_in and scan_out get 30% of the period, as test access has no position-dependent route.
# scan_en gets 500 ps. The top's scan_en port takes 270 ps and its route must reach all eight
# slices from the north centre in 230 ps, so the slice keeps 400 ps for its own enable tree.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window from the south strip
set_input_delay {*}$outside -max 600 [get_ports window_in*]
set_input_delay {*}$outside -min 0 [get_ports window_in*]

# broadcast, control and reset
set control_inputs [get_ports {rst_n bcast_in* ctl_in*}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# outputs to the north strip
set north_outputs [get_ports {slice_out* grad_out* grad_valid}]
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# test access
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 270 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 270 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
