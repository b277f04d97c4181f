# Test input of the project's targets check: a limit on clock-path slew that no clock tree
# meets, so that the check must measure the clock slew and fail.
set_max_transition 1 -clock_path [all_clocks]
