# Windows of the overlap and AXI ports and of the west registers' paths into the slices, included after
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
PORT_WINDOWS_AXI_INPUTS := 69
PORT_WINDOWS_AXI_OUTPUTS := 41
PORT_WINDOWS_HOLD_COST ?= 2.3
PORT_WINDOWS_PADDING ?= hold* eco_hold*

# The budgets' reference register changed with moves of the mean under 0.1 ps in releases 3.0 and
# 3.1, so every register that such a move could make the nearest is tried in its place.
PORT_WINDOWS_MEAN_SHIFT ?= 0.1

.PHONY: port-windows port-windows-runs port-windows-selftest

# One session for each corner and clock, on the slices' timing views and then flat: clk for the overlap
# and the west paths into CORNER.txt, axi_clk for the AXI ports into CORNER_axi.txt. $(1) corner, $(2)
# clock, $(3) the report's suffix.
port_windows_session = cd $(CHECK_ROOT) && $(call check_session,$(PORT_WINDOWS_DIR)/$(1)$(3), \
  PORT_WINDOWS_REPORT=$(PORT_WINDOWS_DIR)/$(1)$(3).txt PORT_WINDOWS_CORNER=$(1) PORT_WINDOWS_CLOCK=$(2) \
  PORT_WINDOWS_LIBS="$(call check_libs,$(1))" \
  PORT_WINDOWS_SLICE_VIEW=$(CHECK_SLICE_ABSTRACT)/eq_slice_$(PORT_WINDOWS_VIEW_$(1)).lib PORT_WINDOWS_TOP=eq_cluster \
  PORT_WINDOWS_SLICE=eq_slice PORT_WINDOWS_TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_WINDOWS_TOP_DEF=$(PORT_WINDOWS_TOP_DEF) \
  PORT_WINDOWS_TOP_SPEF=$(call check_spef,$(CHECK_TOP_NAME),$(1)) PORT_WINDOWS_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  PORT_WINDOWS_SLICE_SPEF=$(call check_spef,$(CHECK_SLICE_NAME),$(1)) \
  PORT_WINDOWS_SDC=$(CHECK_ROOT)/constraints/eq_cluster.func.sdc PORT_WINDOWS_LEVELS="$(PORT_WINDOWS_LEVELS)" \
  PORT_WINDOWS_MEAN_SHIFT=$(PORT_WINDOWS_MEAN_SHIFT) PORT_WINDOWS_PADDING="$(PORT_WINDOWS_PADDING)" \
  $(call check_layout_session,flow/checks/port_windows.tcl))

port_windows_join = python3 $(CHECK_ROOT)/scripts/port_windows.py --dir $(1) \
  --setup-corner $(PORT_WINDOWS_SETUP_CORNER) --hold-corner $(PORT_WINDOWS_HOLD_CORNER) --levels $(PORT_WINDOWS_LEVELS) \
  --bits $(PORT_WINDOWS_BITS) --west-paths $(PORT_WINDOWS_WEST_PATHS) --axi-inputs $(PORT_WINDOWS_AXI_INPUTS) \
  --axi-outputs $(PORT_WINDOWS_AXI_OUTPUTS) --slices $(CHECK_SLICES) \
  --hold-cost $(PORT_WINDOWS_HOLD_COST) --output $(1)/windows

port-windows-runs:
	@[ "$(CHECK_FROM)" = routed ] || { echo "the port windows need the routed clock tree, not CHECK_FROM=$(CHECK_FROM)"; exit 1; }
	@rm -rf $(PORT_WINDOWS_DIR) && mkdir -p $(PORT_WINDOWS_DIR)
	@$(foreach corner,$(PORT_WINDOWS_SETUP_CORNER) $(PORT_WINDOWS_HOLD_CORNER),$(call port_windows_session,$(corner),clk,); \
	  $(call port_windows_session,$(corner),axi_clk,_axi);)

port-windows: port-windows-runs
	@$(call port_windows_join,$(PORT_WINDOWS_DIR))

# The runs' reports with the lines of one path taken out of one corner, as a case of tests/cases
# says, or with its row's register replaced where the case names one. The join must fail on that path
# and pass the other corner: an overlap path as a missing bit, an AXI port as a port whose partner on
# the other edge stands alone, and a register that moves between corners as a path that ends at other
# registers.
PORT_WINDOWS_SELFTEST ?= $(CHECK_SELFTEST)/port_windows
port_windows_case = $(word $(2),$(shell awk '!/^\#/ && NF >= 4' $(CHECK_ROOT)/tests/cases/$(1).txt))
port_windows_bit = $(lastword $(subst [, ,$(subst ],,$(call port_windows_case,$(1),4))))
port_windows_other = $(filter-out $(call port_windows_case,$(1),1),$(PORT_WINDOWS_SETUP_CORNER) $(PORT_WINDOWS_HOLD_CORNER))
port_windows_run = $(call port_windows_case,$(1),1)+$(call port_windows_case,$(1),2)
port_windows_report = $(call port_windows_case,$(1),1)$(if $(filter s_axi% m_axi%,$(call port_windows_case,$(1),3)),_axi)
PORT_WINDOWS_LINES_port_windows_missing = \
  FAIL+ports+$(call port_windows_run,port_windows_missing):+.*$(call port_windows_case,port_windows_missing,3)+misses+bit+$(call port_windows_bit,port_windows_missing)
PORT_WINDOWS_LINES_port_windows_axi_missing = \
  FAIL+ports+$(call port_windows_run,port_windows_axi_missing):+.*1+AXI+ports+without+a+partner+of+the+other+port
PORT_WINDOWS_LINES_port_windows_register_moved = FAIL+registers+$(call port_windows_case,port_windows_register_moved,2):+1+paths+end+at+other+registers+.*$(subst [,\[,$(subst ],\],$(call port_windows_case,port_windows_register_moved,4)))

define port_windows_selftest_case
@rm -rf $(PORT_WINDOWS_SELFTEST)/$(1) && mkdir -p $(PORT_WINDOWS_SELFTEST)/$(1)
@cp $(PORT_WINDOWS_DIR)/*.txt $(PORT_WINDOWS_DIR)/*.log $(PORT_WINDOWS_DIR)/*.status $(PORT_WINDOWS_SELFTEST)/$(1)/
@awk 'FNR == NR { if (!/^#/ && NF >= 4) { level = $$2; group = $$3; key = $$4; register = $$5 } next } \
  ($$1 == "window" || $$1 == "register") && $$2 == level && $$3 == group && $$4 == key { \
    if (register == "") { changed++; next } if ($$1 == "register" && $$5 != register) { $$5 = register; changed++ } } \
  { print } \
  END { if (!changed) { print "port windows case: no lines of " key > "/dev/stderr"; exit 1 } }' \
  $(CHECK_ROOT)/tests/cases/$(1).txt $(PORT_WINDOWS_DIR)/$(call port_windows_report,$(1)).txt \
  > $(PORT_WINDOWS_SELFTEST)/$(1)/$(call port_windows_report,$(1)).txt
@$(call check_expect_failure,$(call port_windows_join,$(PORT_WINDOWS_SELFTEST)/$(1)), \
  $(PORT_WINDOWS_SELFTEST)/$(1)/verdict.txt,port windows,$(PORT_WINDOWS_LINES_$(1)) \
  PASS+ports+$(call port_windows_other,$(1))+$(call port_windows_case,$(1),2))
endef

port-windows-selftest: port-windows-runs
	$(call port_windows_selftest_case,port_windows_missing)
	$(call port_windows_selftest_case,port_windows_axi_missing)
	$(call port_windows_selftest_case,port_windows_register_moved)
