# Command lines of the project's own checks beside the sign-off (signoff/checks.mk)

LAYPNR ?= laypnr
POPPY ?= poppy

# One layout session on a Tcl script of flow/checks, with its settings in the environment
check_layout_session = timeout $(CHECK_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1)

# Two-state build of a gate-level bench with top $(1) in folder $(2) from files $(3), in the
# simulator's Verilator interface, and its run with plusargs $(3). Registers start at random
# values, so that a chain flush cannot pass on the values it happens to start from.
check_two_state_build = timeout $(CHECK_TIMEOUT) $(POPPY) verilate --binary --timing -j $(CHECK_THREADS) \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(2) $(3)
check_two_state_run = timeout $(CHECK_TIMEOUT) $(2)/V$(1) +verilator+rand+reset+2 $(3)

# Four-state run of the testbench from file list $(1) with top $(2) and plusargs $(3), compiled
# and run at once. Registers start unknown, and the cells' timing is off.
check_four_state_run = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
  -nospecify $(3)
