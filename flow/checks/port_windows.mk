# Windows of the overlap ports and of the west registers' paths into the slices, included after
# signoff/checks.mk for its settings and sessions. The join fails on a corner, section or path that
# is missing or unparsed, not on a short margin, which it lists.

PORT_WINDOWS_DIR ?= $(CHECK_DIR)/port_windows
PORT_WINDOWS_TOP_DEF ?= $(dir $(CHECK_TOP_NETLIST))final.def

# The slices on their timing views always, and flat unless left out of PORT_WINDOWS_LEVELS
PORT_WINDOWS_LEVELS ?= abstract flat
PORT_WINDOWS_SETUP_CORNER := SS
PORT_WINDOWS_HOLD_CORNER := FF
PORT_WINDOWS_VIEW_SS := slow
PORT_WINDOWS_VIEW_FF := fast
PORT_WINDOWS_BITS := 48
PORT_WINDOWS_WEST_PATHS := 72
PORT_WINDOWS_HOLD_COST ?= 2.3
PORT_WINDOWS_PADDING ?= hold* eco_hold*

# The budgets' reference register changed with moves of the mean under 0.1 ps in releases 3.0 and
# 3.1, so every register that such a move could make the nearest is tried in its place.
PORT_WINDOWS_MEAN_SHIFT ?= 0.1

.PHONY: port-windows port-windows-runs port-windows-selftest

# One session for each corner, on the slices' timing views and then flat. $(1) corner.
port_windows_session = cd $(CHECK_ROOT) && $(call check_session,$(PORT_WINDOWS_DIR)/$(1), \
  PORT_WINDOWS_REPORT=$(PORT_WINDOWS_DIR)/$(1).txt PORT_WINDOWS_CORNER=$(1) PORT_WINDOWS_LIBS="$(call check_libs,$(1))" \
  PORT_WINDOWS_SLICE_VIEW=$(CHECK_SLICE_ABSTRACT)/eq_slice_$(PORT_WINDOWS_VIEW_$(1)).lib PORT_WINDOWS_TOP=eq_cluster \
  PORT_WINDOWS_SLICE=eq_slice PORT_WINDOWS_TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_WINDOWS_TOP_DEF=$(PORT_WINDOWS_TOP_DEF) \
  PORT_WINDOWS_TOP_SPEF=$(call check_spef,$(CHECK_TOP_NAME),$(1)) PORT_WINDOWS_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  PORT_WINDOWS_SLICE_SPEF=$(call check_spef,$(CHECK_SLICE_NAME),$(1)) \
  PORT_WINDOWS_SDC=$(CHECK_ROOT)/constraints/eq_cluster.func.sdc PORT_WINDOWS_LEVELS="$(PORT_WINDOWS_LEVELS)" \
  PORT_WINDOWS_MEAN_SHIFT=$(PORT_WINDOWS_MEAN_SHIFT) PORT_WINDOWS_PADDING="$(PORT_WINDOWS_PADDING)" \
  $(call check_layout_session,flow/checks/port_windows.tcl))

port_windows_join = python3 $(CHECK_ROOT)/scripts/port_windows.py --dir $(1) \
  --setup-corner $(PORT_WINDOWS_SETUP_CORNER) --hold-corner $(PORT_WINDOWS_HOLD_CORNER) --levels $(PORT_WINDOWS_LEVELS) \
  --bits $(PORT_WINDOWS_BITS) --west-paths $(PORT_WINDOWS_WEST_PATHS) --slices $(CHECK_SLICES) \
  --hold-cost $(PORT_WINDOWS_HOLD_COST) --output $(1)/windows

port-windows-runs:
	@[ "$(CHECK_FROM)" = routed ] || { echo "the port windows need the routed clock tree, not CHECK_FROM=$(CHECK_FROM)"; exit 1; }
	@rm -rf $(PORT_WINDOWS_DIR) && mkdir -p $(PORT_WINDOWS_DIR)
	@$(foreach corner,$(PORT_WINDOWS_SETUP_CORNER) $(PORT_WINDOWS_HOLD_CORNER),$(call port_windows_session,$(corner));)

port-windows: port-windows-runs
	@$(call port_windows_join,$(PORT_WINDOWS_DIR))

# The runs' reports with the lines of one path taken out of one corner, as tests/cases says. The
# join must fail on that path and pass the other corner.
PORT_WINDOWS_CASE := $(CHECK_ROOT)/tests/cases/port_windows_missing.txt
PORT_WINDOWS_SELFTEST ?= $(CHECK_SELFTEST)/port_windows
port_windows_case = $(word $(1),$(shell awk '!/^\#/ && NF == 4' $(PORT_WINDOWS_CASE)))
PORT_WINDOWS_CASE_BIT = $(lastword $(subst [, ,$(subst ],,$(call port_windows_case,4))))
PORT_WINDOWS_CASE_OTHER = $(filter-out $(call port_windows_case,1),$(PORT_WINDOWS_SETUP_CORNER) $(PORT_WINDOWS_HOLD_CORNER))
PORT_WINDOWS_CASE_RUN = $(call port_windows_case,1)+$(call port_windows_case,2)
PORT_WINDOWS_CASE_LINES = FAIL+ports+$(PORT_WINDOWS_CASE_RUN):+.*$(call port_windows_case,3)+misses+bit+$(PORT_WINDOWS_CASE_BIT) \
  PASS+ports+$(PORT_WINDOWS_CASE_OTHER)+$(call port_windows_case,2)

port-windows-selftest: port-windows-runs
	@rm -rf $(PORT_WINDOWS_SELFTEST) && mkdir -p $(PORT_WINDOWS_SELFTEST)
	@cp $(PORT_WINDOWS_DIR)/*.txt $(PORT_WINDOWS_DIR)/*.log $(PORT_WINDOWS_DIR)/*.status $(PORT_WINDOWS_SELFTEST)/
	@awk 'FNR == NR { if (!/^#/ && NF == 4) { level = $$2; group = $$3; key = $$4 } next } \
	  ($$1 == "window" || $$1 == "register") && $$2 == level && $$3 == group && $$4 == key { dropped++; next } { print } \
	  END { if (!dropped) { print "port windows case: no lines of " key > "/dev/stderr"; exit 1 } }' \
	  $(PORT_WINDOWS_CASE) $(PORT_WINDOWS_DIR)/$(call port_windows_case,1).txt \
	  > $(PORT_WINDOWS_SELFTEST)/$(call port_windows_case,1).txt
	@$(call check_expect_failure,$(call port_windows_join,$(PORT_WINDOWS_SELFTEST)), \
	  $(PORT_WINDOWS_SELFTEST)/verdict.txt,port windows,$(PORT_WINDOWS_CASE_LINES))
