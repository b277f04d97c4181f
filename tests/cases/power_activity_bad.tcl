# workload activity with no register of the design in it: the power estimate must stop
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(no_such_register\$_DFF_P_.QN)" {1e+08 0.5}
