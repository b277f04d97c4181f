# Test input of the project's flat timing check: the functional constraints of eq_cluster with
# 700 ps more setup uncertainty on clk, so that the check must report setup failures.

source [file join [file dirname [info script]] .. .. constraints eq_cluster.func.sdc]
set_clock_uncertainty -setup 730 [get_clocks clk]
