# The project's own checks beside the sign-off, on the routed results or with CHECK_FROM=placed

# Every call runs its sessions afresh and names no file of the layout flow as a prerequisite, so
# that a check never starts a step of the flow.

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECK_ROOT)/tools/check_commands.mk

CHECK_DIR ?= $(CHECK_ROOT)/build/checks
CHECK_FROM ?= routed
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
CHECK_SLICES := 8
CHECK_SRAMS := 24

# Kit
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(CHECK_KIT)/lib/NLDM/fakeram7_128x64.lib
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_KIT)/lef/fakeram7_128x64.lef
CHECK_SLICE_ABSTRACT ?= $(CHECK_ROOT)/build/eq_slice/abstract
CHECK_SIGNOFF_DIR ?= $(CHECK_ROOT)/build/signoff

# The slice's sign-off folder, which a release can name after its configuration (eq_slice_spares)
CHECK_SLICE_NAME ?= eq_slice

# The top: release 1.0's by default, or an ECO's with its sign-off configuration and sources
CHECK_TOP_NAME ?= eq_cluster
CHECK_TOP_CONFIG ?= signoff/eq_cluster.toml
CHECK_DESIGN_JSON ?= design.json
CHECK_PACKAGE ?= rtl/eq_pkg.sv

# Inputs. The routed ones are the sign-off's netlists and extracted parasitics and each level's
# final DEF. The placed ones are stand-ins written from each level's placed database, with
# parasitics estimated from the placement and ideal clocks.
CHECK_SLICE_RESULTS := $(CHECK_ROOT)/build/eq_slice/results/asap7/eq_slice/base
CHECK_TOP_RESULTS := $(CHECK_ROOT)/build/eq_cluster/results/asap7/eq_cluster/base
ifeq ($(CHECK_FROM),placed)
CHECK_VIEWS := $(CHECK_DIR)/placed
CHECK_CLOCKS := ideal
CHECK_SLICE_LAYOUT ?= $(CHECK_SLICE_RESULTS)/3_place.odb
CHECK_TOP_LAYOUT ?= $(CHECK_TOP_RESULTS)/3_place.odb
else ifeq ($(CHECK_FROM),routed)
CHECK_VIEWS := $(CHECK_SIGNOFF_DIR)
CHECK_CLOCKS := propagated
CHECK_SLICE_LAYOUT ?= $(CHECK_ROOT)/build/eq_slice/final/eq_slice.def
CHECK_TOP_LAYOUT ?= $(CHECK_ROOT)/build/eq_cluster/final/eq_cluster.def
else
$(error CHECK_FROM is placed or routed, not $(CHECK_FROM))
endif
CHECK_SLICE_NETLIST ?= $(CHECK_VIEWS)/$(CHECK_SLICE_NAME)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_VIEWS)/$(CHECK_TOP_NAME)/layout/final.v
check_spef = $(CHECK_VIEWS)/$(1)/parasitics/$(2).spef
CHECK_SLICE_FLOORPLAN ?= $(CHECK_SLICE_RESULTS)/2_floorplan.odb
CHECK_SLICE_SYNTH ?= $(CHECK_ROOT)/build/eq_slice/synth/eq_slice.v
CHECK_TOP_SYNTH ?= $(CHECK_ROOT)/build/eq_cluster/synth/eq_cluster.v
CHECK_SLICE_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)/$(CHECK_SLICE_NAME)/report.json
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)/$(CHECK_TOP_NAME)/report.json
CHECK_SDCS := $(wildcard $(CHECK_ROOT)/constraints/*.sdc)

# Spare cells that a metal-only ECO took into use, as a table by level (gate, cell, master, pins;
# eco/eco2_delta.tsv for ECO 2 of the top), absolute or from the repository root. A spare flop of
# the table is a functional flop, and every other spare must stay tied. The names of the spares
# repeat in both levels, so each level takes its own table.
SPARE_USED_eq_slice ?=
SPARE_USED_eq_cluster ?=
check_spare_table = $(if $(filter /%,$(SPARE_USED_$(1))),,$(CHECK_ROOT)/)$(SPARE_USED_$(1))
check_spare_used = $(if $(SPARE_USED_$(1)),--used $(call check_spare_table,$(1)))
check_spare_env = $(foreach level,eq_slice eq_cluster,$(if $(SPARE_USED_$(level)), \
  SPARE_USED_$(level)=$(call check_spare_table,$(level))))
check_scan_used = $(foreach level,eq_slice eq_cluster,$(if $(SPARE_USED_$(level)), \
  --used $(level) $(call check_spare_table,$(level))))

.PHONY: check-flat check-scan check-xprop check-targets check-selftests checks-standins checks-flat-runs \
  checks-target-runs checks-cell-models check-flat-selftest check-scan-selftest check-xprop-selftest \
  check-targets-selftest check-buses checks-bus-runs check-buses-selftest power-breakdown \
  power-breakdown-selftest check-flat-spare-selftest check-scan-spare-selftest power-breakdown-spare-selftest \
  power-breakdown-reference-selftest

# A session writes STEM.txt and its log, and its exit status to STEM.status; a report that ends
# early or not at all fails in the verdict that reads it.
check_session = echo "  $(1)"; $(2) > $(1).log 2>&1; echo $$? > $(1).status

# Placed stand-ins, laid out as the sign-off lays out a routed level
check_view_session = mkdir -p $(CHECK_DIR)/placed/$(1) && VIEW_DB=$(2) VIEW_DIR=$(CHECK_DIR)/placed/$(1) \
  VIEW_CORNERS="$(CHECK_CORNERS)" VIEW_LIBS="$(call check_libs,SS)" PLATFORM_DIR=$(CHECK_KIT) \
  $(call check_layout_session,$(CHECK_ROOT)/flow/checks/placed_views.tcl) > $(CHECK_DIR)/placed/$(1)/views.log 2>&1 \
  || { echo "placed views of $(1) failed, see $(CHECK_DIR)/placed/$(1)/views.log"; exit 1; }

checks-standins:
ifeq ($(CHECK_FROM),placed)
	@rm -rf $(CHECK_DIR)/placed
	@$(call check_view_session,$(CHECK_SLICE_NAME),$(CHECK_SLICE_LAYOUT))
	@$(call check_view_session,$(CHECK_TOP_NAME),$(CHECK_TOP_LAYOUT))
endif

# Flat timing, one session for each mode and corner. $(1) stem, $(2) corner, $(3) SDC, $(4) further
# settings.
CHECK_FLAT := $(CHECK_DIR)/flat
check_flat_session = mkdir -p $(dir $(1)) && cd $(CHECK_ROOT) && $(call check_session,$(1),FLAT_REPORT=$(1).txt \
  FLAT_PATHS=$(1).paths FLAT_LIBS="$(call check_libs,$(2))" FLAT_TOP=eq_cluster FLAT_SLICE=eq_slice \
  FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_SLICE_SPEF=$(call check_spef,$(CHECK_SLICE_NAME),$(2)) FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP_NAME),$(2)) \
  FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_SDC=$(strip $(3)) $(check_spare_env) $(4) \
  $(call check_layout_session,flow/checks/flat.tcl))

checks-flat-runs: checks-standins
	@rm -rf $(CHECK_FLAT)
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  $(call check_flat_session,$(CHECK_FLAT)/$(mode)_$(corner),$(corner),$(CHECK_ROOT)/constraints/eq_cluster.$(mode).sdc);))

check-flat: checks-flat-runs
	@python3 $(CHECK_ROOT)/scripts/check_flat.py --dir $(CHECK_FLAT) --modes $(CHECK_MODES) \
	  --corners $(CHECK_CORNERS) --slices $(CHECK_SLICES) --clocks $(CHECK_CLOCKS)

# Models of the kit's cells from their functions, from the slow corner's files
CHECK_MODELS := $(CHECK_DIR)/models/cells.v

checks-cell-models:
	@mkdir -p $(dir $(CHECK_MODELS))
	@python3 $(CHECK_ROOT)/scripts/check_cell_models.py --out $(CHECK_MODELS) \
	  $(filter-out %fakeram7_128x64.lib,$(call check_libs,SS))

# Scan shift: the chains traced in a level's netlist, then a pattern through all of them at
# once. $(1) level, $(2) its bench, $(3) netlists to trace, $(4) further arguments of the trace,
# $(5) netlists to simulate.
CHECK_SCAN := $(CHECK_DIR)/scan
define check_scan_level
@rm -rf $(CHECK_SCAN)/$(1) && mkdir -p $(CHECK_SCAN)/$(1)
@$(call check_session,$(CHECK_SCAN)/$(1)/chains,python3 $(CHECK_ROOT)/scripts/check_scan_chains.py \
  $(foreach netlist,$(3),--netlist $(netlist)) --top $(1) $(if $(filter eq_cluster,$(1)),--block eq_slice) \
  --json $(CHECK_SCAN)/$(1)/chains.json --plusargs $(CHECK_SCAN)/$(1)/plusargs $(4))
@[ "$$(cat $(CHECK_SCAN)/$(1)/chains.status)" != 0 ] || { $(call check_session,$(CHECK_SCAN)/$(1)/build, \
  $(call check_two_state_build,$(2),$(CHECK_SCAN)/$(1)/obj,$(CHECK_MODELS) $(CHECK_ROOT)/sim/fakeram7_128x64.sv \
  $(5) $(CHECK_ROOT)/scripts/check_scan_tb.sv)); }
@[ "$$(cat $(CHECK_SCAN)/$(1)/build.status 2>/dev/null)" != 0 ] || { $(call check_session,$(CHECK_SCAN)/$(1)/run, \
  $(call check_two_state_run,$(2),$(CHECK_SCAN)/$(1)/obj,$$(cat $(CHECK_SCAN)/$(1)/plusargs))); }
endef

check-scan: checks-standins checks-cell-models
	@$(call check_scan_level,eq_slice,check_scan_slice,$(CHECK_SLICE_NETLIST),$(check_scan_used),$(CHECK_SLICE_NETLIST))
	@$(call check_scan_level,eq_cluster,check_scan_cluster,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST), \
	  $(check_scan_used),$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST))
	@python3 $(CHECK_ROOT)/scripts/check_scan.py --dir $(CHECK_SCAN) --level eq_slice 4 --level eq_cluster 5 \
	  --plan $(CHECK_PLAN)

# Four-state runs of the testbench's xcheck test with monitors bound into the design, on the RTL
# and on both levels' synthesized netlists. $(1) run, $(2) further arguments of the file list.
CHECK_XPROP := $(CHECK_DIR)/xprop
define check_xprop_run
@mkdir -p $(CHECK_XPROP) && rm -f $(CHECK_XPROP)/$(1).*
@cd $(CHECK_ROOT) && python3 scripts/check_filelist.py --design $(CHECK_DESIGN_JSON) --config $(CHECK_TOP_CONFIG) \
  --cells $(CHECK_MODELS) --extra scripts/check_xprop_bind.sv --out $(CHECK_XPROP)/$(1).f $(2) \
  > $(CHECK_XPROP)/$(1).log 2>&1 || echo 1 > $(CHECK_XPROP)/$(1).status
@[ -f $(CHECK_XPROP)/$(1).status ] || { cd $(CHECK_ROOT) && $(call check_session,$(CHECK_XPROP)/$(1), \
  $(call check_four_state_run,$(CHECK_XPROP)/$(1).f,eq_cluster_tb,+test=xcheck +period_ns=1.0)); }
endef

check-xprop: checks-cell-models
	@$(call check_xprop_run,rtl)
	@$(call check_xprop_run,netlist,--keep $(CHECK_PACKAGE) --netlist $(CHECK_SLICE_SYNTH) \
	  --netlist $(CHECK_TOP_SYNTH))
	@python3 $(CHECK_ROOT)/scripts/check_xprop.py --dir $(CHECK_XPROP) --run rtl --run netlist --srams $(CHECK_SRAMS)

# Top-level buses: classes, wire by layer and region, stations, landings and feedthroughs from the
# routed top, then flat timing over the nets of each bus in every mode and corner, against the
# table of the specification's bus plan
CHECK_BUSES := $(CHECK_DIR)/buses
CHECK_PLAN ?= $(CHECK_ROOT)/doc/plan.rst
check_buses_judge = python3 $(CHECK_ROOT)/scripts/check_bus_table.py --dir $(CHECK_BUSES) --modes $(CHECK_MODES) \
  --corners $(CHECK_CORNERS) --slices $(CHECK_SLICES) --plan $(1)

checks-bus-runs:
	@[ "$(CHECK_FROM)" = routed ] || { echo "the bus check reads the routed top, not CHECK_FROM=$(CHECK_FROM)"; exit 1; }
	@rm -rf $(CHECK_BUSES) && mkdir -p $(CHECK_BUSES)
	@$(call check_session,$(CHECK_BUSES)/layout,BUSES_REPORT=$(CHECK_BUSES)/layout.txt BUSES_NETS=$(CHECK_BUSES)/nets.txt \
	  BUSES_LAYOUT=$(CHECK_TOP_LAYOUT) BUSES_SLICE=eq_slice BUSES_LEFS="$(CHECK_LEFS) $(CHECK_SLICE_ABSTRACT)/eq_slice.lef" \
	  $(call check_layout_session,$(CHECK_ROOT)/flow/checks/buses.tcl))
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  $(call check_flat_session,$(CHECK_BUSES)/$(mode)_$(corner),$(corner),$(CHECK_ROOT)/constraints/eq_cluster.$(mode).sdc, \
	  FLAT_BUS_NETS=$(CHECK_BUSES)/nets.txt FLAT_BUSES=$(CHECK_BUSES)/$(mode)_$(corner).buses);))

check-buses: checks-bus-runs
	@$(call check_buses_judge,$(CHECK_PLAN))

# Targets: cell counts, outline and slice row of each layout, the slice at its floorplan, and
# each level's drop at the typical corner. The top counts each slice at the power that the
# slice's own analysis found.
CHECK_TARGETS := $(CHECK_DIR)/targets
check_targets_session = $(call check_session,$(CHECK_TARGETS)/$(1),TARGETS_REPORT=$(CHECK_TARGETS)/$(1).txt \
  TARGETS_LAYOUT=$(2) TARGETS_SLICE=eq_slice TARGETS_LEFS="$(CHECK_LEFS) $(CHECK_SLICE_ABSTRACT)/eq_slice.lef" \
  $(call check_layout_session,$(CHECK_ROOT)/flow/checks/targets.tcl))
check_ir_session = mkdir -p $(CHECK_TARGETS)/ir_$(1) && $(call check_session,$(CHECK_TARGETS)/ir_$(1), \
  IR_REPORT=$(CHECK_TARGETS)/ir_$(1).txt IR_DIR=$(CHECK_TARGETS)/ir_$(1) IR_LAYOUT=$(2) IR_LIBS="$(3)" \
  IR_MACRO_MW="$(strip $(4))" IR_LEFS="$(CHECK_LEFS) $(CHECK_SLICE_ABSTRACT)/eq_slice.lef" \
  IR_SDC=$(CHECK_ROOT)/constraints/$(1).func.sdc IR_SUPPLY=0.7 IR_ACTIVITY=0.2 PLATFORM_DIR=$(CHECK_KIT) \
  $(call check_layout_session,$(CHECK_ROOT)/flow/checks/ir.tcl))

checks-target-runs:
	@rm -rf $(CHECK_TARGETS) && mkdir -p $(CHECK_TARGETS)
	@$(call check_targets_session,slice,$(CHECK_SLICE_LAYOUT))
	@$(call check_targets_session,top,$(CHECK_TOP_LAYOUT))
	@$(call check_targets_session,floorplan,$(CHECK_SLICE_FLOORPLAN))
	@$(call check_ir_session,eq_slice,$(CHECK_SLICE_LAYOUT),$(call check_libs,TT),fakeram7_128x64 1.67)
	@$(call check_ir_session,eq_cluster,$(CHECK_TOP_LAYOUT),$(call check_libs,TT) \
	  $(CHECK_SLICE_ABSTRACT)/eq_slice_typ.lib,fakeram7_128x64 1.67 eq_slice \
	  $$(awk '$$1 == "power_mw" { print $$2 }' $(CHECK_TARGETS)/ir_eq_slice.txt 2>/dev/null))

# $(1) and $(2) each level's sign-off report, $(3) SDC files, $(4) the top's report if not the session's
check_targets_judge = python3 $(CHECK_ROOT)/scripts/check_targets.py --slice-layout $(CHECK_TARGETS)/slice.txt \
  --top-layout $(or $(strip $(4)),$(CHECK_TARGETS)/top.txt) --floorplan $(CHECK_TARGETS)/floorplan.txt \
  --signoff eq_slice $(strip $(1)) --signoff eq_cluster $(strip $(2)) \
  --ir eq_slice $(CHECK_TARGETS)/ir_eq_slice.txt --ir eq_cluster $(CHECK_TARGETS)/ir_eq_cluster.txt \
  --flat $(foreach corner,$(CHECK_CORNERS),$(CHECK_FLAT)/func_$(corner).txt) --sdc $(3) --slices $(CHECK_SLICES)

check-targets: checks-flat-runs checks-target-runs
	@$(call check_targets_judge,$(CHECK_SLICE_SIGNOFF),$(CHECK_TOP_SIGNOFF),$(CHECK_SDCS))

# Power of each level's sign-off run by unit, from its instance table and final netlist. An SRAM
# counts at the specification's 1.67 mW beside its model, as in the sign-off, and a slice at its
# own run's power. $(3) takes the place of the slice's netlist.
CHECK_POWER := $(CHECK_DIR)/power
CHECK_CELL_LEFS := $(filter-out %tech_1x_201209.lef,$(CHECK_LEFS))
CHECK_POWER_NETLIST := $(CHECK_SIGNOFF_DIR)/$(CHECK_SLICE_NAME)/layout/final.v

# Another run's report.json by level, absolute or from the repository root, whose power figures
# each breakdown sets beside this run's
POWER_REFERENCE_eq_slice ?= runs/release-4.0.eq_slice.power.json
POWER_REFERENCE_eq_cluster ?= runs/release-4.0.eq_cluster.power.json
POWER_REFERENCE_LABEL ?= release 4.0
power_reference = $(if $(POWER_REFERENCE_$(1)),--reference "$(POWER_REFERENCE_LABEL)" \
  $(if $(filter /%,$(POWER_REFERENCE_$(1))),,$(CHECK_ROOT)/)$(POWER_REFERENCE_$(1)))

power_breakdown_slice = python3 $(CHECK_ROOT)/scripts/power_breakdown.py \
  --table $(CHECK_SIGNOFF_DIR)/$(CHECK_SLICE_NAME)/power/instances.tsv --report $(CHECK_SLICE_SIGNOFF) \
  --netlist $(or $(3),$(CHECK_POWER_NETLIST)) --lef $(CHECK_CELL_LEFS) --units $(1) \
  --macro-mw fakeram7_128x64=1.67 --output $(2) $(call check_spare_used,eq_slice) $(call power_reference,eq_slice)
power_breakdown_top = python3 $(CHECK_ROOT)/scripts/power_breakdown.py \
  --table $(CHECK_SIGNOFF_DIR)/$(CHECK_TOP_NAME)/power/instances.tsv --report $(CHECK_TOP_SIGNOFF) \
  --netlist $(CHECK_TOP_NETLIST) --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_ABSTRACT)/eq_slice.lef \
  --units $(1) --clock clk --clock axi_clk --macro-mw eq_slice=$(CHECK_SLICE_SIGNOFF) --output $(2) \
  $(call check_spare_used,eq_cluster) $(call power_reference,eq_cluster)

power-breakdown:
	@mkdir -p $(CHECK_POWER)
	@$(call power_breakdown_slice,$(CHECK_ROOT)/flow/eq_slice/power_units.tsv,$(CHECK_POWER)/eq_slice.txt)
	@$(call power_breakdown_top,$(CHECK_ROOT)/flow/eq_cluster/power_units.tsv,$(CHECK_POWER)/eq_cluster.txt)

# Negative cases: each check must fail on its bad input from tests/cases and name the fault. In
# the lines expected, + stands for a space.
CHECK_SELFTEST := $(CHECK_DIR)/selftest
check_expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: $(strip $(3)) passed its bad input"; \
  exit 1; fi; cat $(2); $(foreach line,$(4),grep -q '^$(subst +, ,$(line))' $(2) \
  || { echo "selftest: no line '$(subst +, ,$(line))'"; exit 1; };) \
  echo "selftest: $(strip $(3)) failed its bad input, as it must"

check-selftests: check-flat-selftest check-scan-selftest check-scan-plan-selftest check-xprop-selftest check-xprop-master-selftest \
  check-targets-selftest check-buses-selftest power-breakdown-selftest check-flat-spare-selftest check-scan-spare-selftest \
  power-breakdown-spare-selftest power-breakdown-reference-selftest $(if $(SPARE_USED_eq_cluster),check-spare-used-selftest)

# A copy of netlist $(1) at $(2) with the untied spare flop of tests/cases put in before its last
# endmodule. The checks accept spare flops tied, so each must fail on this one and name its CLK.
check_spare_netlist = mkdir -p $(dir $(2)) && awk -v fault=$(CHECK_ROOT)/tests/cases/spare_untied.v \
  'FNR == NR { if (/^endmodule/) last = FNR; next } FNR == last { while ((getline line < fault) > 0) print line } 1' \
  $(1) $(1) > $(2)
CHECK_SPARE_FAULT := 1+spare+flops+are+not+tied.+such+as+spare_selftest_dff1+(CLK)

# Flat timing with 700 ps more setup uncertainty on clk than the design has
check-flat-selftest: checks-standins
	@rm -rf $(CHECK_SELFTEST)/flat
	@$(call check_flat_session,$(CHECK_SELFTEST)/flat/func_SS,SS,$(CHECK_ROOT)/tests/cases/eq_cluster.func_uncertainty.sdc)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_flat.py --dir $(CHECK_SELFTEST)/flat \
	  --modes func --corners SS --slices $(CHECK_SLICES) --clocks $(CHECK_CLOCKS),$(CHECK_SELFTEST)/flat/verdict.txt, \
	  flat timing,FAIL+setup+func+SS)

# Flat timing with the untied spare flop in the top. The top's parasitics leave out its CLK, so the
# clk port's net also counts as a driver without parasitics.
check-flat-spare-selftest: checks-standins
	@rm -rf $(CHECK_SELFTEST)/flat_spare
	@$(call check_spare_netlist,$(CHECK_TOP_NETLIST),$(CHECK_SELFTEST)/flat_spare/eq_cluster.v)
	@$(call check_flat_session,$(CHECK_SELFTEST)/flat_spare/func_SS,SS,$(CHECK_ROOT)/constraints/eq_cluster.func.sdc, \
	  FLAT_TOP_NETLIST=$(CHECK_SELFTEST)/flat_spare/eq_cluster.v)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_flat.py --dir $(CHECK_SELFTEST)/flat_spare \
	  --modes func --corners SS --slices $(CHECK_SLICES) --clocks $(CHECK_CLOCKS), \
	  $(CHECK_SELFTEST)/flat_spare/verdict.txt,flat timing,FAIL+load+func+SS:+.*$(CHECK_SPARE_FAULT))

# The slice with the scan enable of one flop of chain 1 tied low
check-scan-selftest: CHECK_SCAN := $(CHECK_SELFTEST)/scan
check-scan-selftest: checks-standins checks-cell-models
	@$(call check_scan_level,eq_slice,check_scan_slice,$(CHECK_SLICE_NETLIST), \
	  --fault $(CHECK_ROOT)/tests/cases/scan_fault.txt --faulty-netlist $(CHECK_SCAN)/eq_slice/faulty.v \
	  $(check_scan_used),$(CHECK_SCAN)/eq_slice/faulty.v)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_scan.py --dir $(CHECK_SCAN) \
	  --level eq_slice 4 --plan $(CHECK_PLAN),$(CHECK_SCAN)/verdict.txt,scan shift, \
	  FAIL+shift+eq_slice+chain+1)

# The chains that check-scan traced against a chain table with chain 4 of the top one flop short
.PHONY: check-scan-plan-selftest
check-scan-plan-selftest:
	@mkdir -p $(CHECK_SELFTEST)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_scan.py --dir $(CHECK_DIR)/scan \
	  --level eq_slice 4 --level eq_cluster 5 --plan $(CHECK_ROOT)/tests/cases/plan_scan_chains_bad.rst, \
	  $(CHECK_SELFTEST)/scan_plan.txt,scan shift,FAIL+chains+eq_cluster:+chain+4+holds+177+flops$(comma)+the+plan+176 \
	  PASS+chains+eq_slice:)

# The slice with the untied spare flop, whose chains must still shift
check-scan-spare-selftest: CHECK_SCAN := $(CHECK_SELFTEST)/scan_spare
check-scan-spare-selftest: checks-standins checks-cell-models
	@$(call check_spare_netlist,$(CHECK_SLICE_NETLIST),$(CHECK_SCAN)/eq_slice.v)
	@$(call check_scan_level,eq_slice,check_scan_slice,$(CHECK_SCAN)/eq_slice.v,$(check_scan_used), \
	  $(CHECK_SCAN)/eq_slice.v)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_scan.py --dir $(CHECK_SCAN) \
	  --level eq_slice 4 --plan $(CHECK_PLAN),$(CHECK_SCAN)/verdict.txt,scan shift, \
	  FAIL+chains+eq_slice:+$(CHECK_SPARE_FAULT) $(foreach chain,0 1 2 3,PASS+shift+eq_slice+chain+$(chain)))

# The RTL with an SRAM enable that passes a register without reset
check-xprop-selftest: CHECK_XPROP := $(CHECK_SELFTEST)/xprop
check-xprop-selftest: checks-cell-models
	@$(call check_xprop_run,rtl,--replace rtl/eq_sram_128x64.sv=tests/cases/eq_sram_128x64.unreset.sv)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_xprop.py --dir $(CHECK_XPROP) --run rtl \
	  --srams $(CHECK_SRAMS),$(CHECK_XPROP)/verdict.txt,four-state reset,PASS+run+rtl FAIL+SRAM+enables+rtl)

# The master port with its handshake state out of reset must leave m_axi_rready unknown
check-xprop-master-selftest: CHECK_XPROP := $(CHECK_SELFTEST)/xprop_master
check-xprop-master-selftest: checks-cell-models
	@$(call check_xprop_run,rtl,--replace rtl/eq_axi_forward.sv=tests/cases/eq_axi_forward.unreset.sv)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_xprop.py --dir $(CHECK_XPROP) --run rtl \
	  --srams $(CHECK_SRAMS),$(CHECK_XPROP)/verdict.txt,four-state reset,PASS+run+rtl FAIL+master+port+rtl)

# The bus plan's table with M2 left out of the windows' layers and M8 put in
check-buses-selftest: checks-bus-runs
	@mkdir -p $(CHECK_SELFTEST)/buses
	@$(call check_expect_failure,$(call check_buses_judge,$(CHECK_ROOT)/tests/cases/plan_bus_table_bad.rst), \
	  $(CHECK_SELFTEST)/buses/verdict.txt,bus table,FAIL+layers+windows)
	@$(call check_expect_failure,$(call check_buses_judge,$(CHECK_ROOT)/tests/cases/plan_bus_table_forward_bad.rst), \
	  $(CHECK_SELFTEST)/buses/forward_verdict.txt,bus table,FAIL+wires+forward:+table+8)

# Sign-off reports whose drops add up to more than 2%, and an SDC that limits clock-path slew. Then
# the top's report with each die of tests/cases/targets_outline.txt in place of its own, one
# narrower and one wider than the outline ratio allows.
check_outline_top = awk -v side=$(1) 'FNR == NR { if ($$1 == side) die = "die " $$2 " " $$3; next } \
  $$1 == "die" { $$0 = die } 1' $(CHECK_ROOT)/tests/cases/targets_outline.txt $(CHECK_TARGETS)/top.txt \
  > $(CHECK_SELFTEST)/targets/top_$(1).txt
check-targets-selftest: checks-flat-runs checks-target-runs
	@mkdir -p $(CHECK_SELFTEST)/targets
	@$(call check_expect_failure,$(call check_targets_judge,$(CHECK_ROOT)/tests/cases/signoff_ir_eq_slice.json, \
	  $(CHECK_ROOT)/tests/cases/signoff_ir_eq_cluster.json,$(CHECK_SDCS) $(CHECK_ROOT)/tests/cases/clock_slew_limit.sdc), \
	  $(CHECK_SELFTEST)/targets/verdict.txt,targets,FAIL+IR+drop+VDD FAIL+IR+drop+VSS FAIL+clock-path+slew)
	@$(foreach side,narrow wide,$(call check_outline_top,$(side)) && \
	  $(call check_expect_failure,$(call check_targets_judge,$(CHECK_SLICE_SIGNOFF),$(CHECK_TOP_SIGNOFF),$(CHECK_SDCS), \
	  $(CHECK_SELFTEST)/targets/top_$(side).txt),$(CHECK_SELFTEST)/targets/outline_$(side).txt,outline $(side), \
	  FAIL+outline+ratio);)

# The slice's breakdown with a unit map that leaves out the update engine
power-breakdown-selftest:
	@mkdir -p $(CHECK_SELFTEST)/power
	@$(call check_expect_failure,$(call power_breakdown_slice,$(CHECK_ROOT)/tests/cases/power_units_bad.tsv, \
	  $(CHECK_SELFTEST)/power/eq_slice.txt),$(CHECK_SELFTEST)/power/verdict.txt,power breakdown, \
	  power_breakdown:+.*no+pattern+matches+the+register+u_update.)

# The slice's breakdown with the untied spare flop
power-breakdown-spare-selftest:
	@$(call check_spare_netlist,$(CHECK_POWER_NETLIST),$(CHECK_SELFTEST)/power/eq_slice_spare.v)
	@$(call check_expect_failure,$(call power_breakdown_slice,$(CHECK_ROOT)/flow/eq_slice/power_units.tsv, \
	  $(CHECK_SELFTEST)/power/eq_slice_spare.txt,$(CHECK_SELFTEST)/power/eq_slice_spare.v), \
	  $(CHECK_SELFTEST)/power/spare_verdict.txt,power breakdown,power_breakdown:+$(CHECK_SPARE_FAULT))

# The slice's breakdown beside a reference report without leakage_power_mw
power-breakdown-reference-selftest: override POWER_REFERENCE_eq_slice = tests/cases/power_reference_bad.json
power-breakdown-reference-selftest:
	@mkdir -p $(CHECK_SELFTEST)/power
	@$(call check_expect_failure,$(call power_breakdown_slice,$(CHECK_ROOT)/flow/eq_slice/power_units.tsv, \
	  $(CHECK_SELFTEST)/power/eq_slice_reference.txt),$(CHECK_SELFTEST)/power/reference_verdict.txt,power breakdown, \
	  power_breakdown:+.*power_reference_bad.json+has+no+figure+leakage_power_mw)

# The top's table of spares in use (SPARE_USED_eq_cluster) with a spare flop in use left out of it
# (unlisted) and with a tied spare flop put into it (listed), as tests/cases/spare_used_fault.txt
# writes them from the top's layout. The scan chains, flat timing in func at SS and the power
# breakdown must each fail on both. An ECO's sign-off views come in through CHECK_TOP_NAME and its
# layout through CHECK_TOP_LAYOUT.
CHECK_USED_SELFTEST := $(CHECK_SELFTEST)/spares_used_checks
CHECK_USED_TABLE := $(if $(SPARE_USED_eq_cluster),$(call check_spare_table,eq_cluster))
CHECK_USED_unlisted := FAIL+chains+eq_cluster:+1+spare+flops+are+not+tied \
  FAIL+load+func+SS:+.*1+spare+flops+are+not+tied power_breakdown:+1+spare+flops+are+not+tied
CHECK_USED_listed := FAIL+chains+eq_cluster:+1+scan+flops+on+no+chain \
  FAIL+load+func+SS:+.*1+register+clock+pins+see+no+clock power_breakdown:+the+clock+pin+of+spare_g

.PHONY: check-spare-used-selftest checks-used-faults
check-spare-used-selftest: check-spare-used-unlisted check-spare-used-listed

checks-used-faults:
	@[ -n "$(CHECK_USED_TABLE)" ] || { echo "selftest: the spares in use need SPARE_USED_eq_cluster"; exit 1; }
	@rm -rf $(CHECK_USED_SELFTEST) && mkdir -p $(CHECK_USED_SELFTEST)
	@python3 $(CHECK_ROOT)/scripts/spare_fault.py $(CHECK_ROOT)/tests/cases/spare_used_fault.txt $(CHECK_TOP_LAYOUT) \
	  $(CHECK_USED_SELFTEST) $(CHECK_USED_TABLE)

# The case's table stands in for the one given, which a command line would otherwise keep.
check-spare-used-%: override SPARE_USED_eq_cluster = $(CHECK_USED_SELFTEST)/$*.tsv
check-spare-used-%: CHECK_SCAN = $(CHECK_USED_SELFTEST)/$*/scan
check-spare-used-%: checks-used-faults checks-standins checks-cell-models
	@$(call check_scan_level,eq_cluster,check_scan_cluster,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST), \
	  $(check_scan_used),$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST))
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_scan.py --dir $(CHECK_SCAN) --level eq_cluster 5 --plan $(CHECK_PLAN), \
	  $(CHECK_SCAN)/verdict.txt,scan shift,$(word 1,$(CHECK_USED_$*)))
	@$(call check_flat_session,$(CHECK_USED_SELFTEST)/$*/flat/func_SS,SS,$(CHECK_ROOT)/constraints/eq_cluster.func.sdc)
	@$(call check_expect_failure,python3 $(CHECK_ROOT)/scripts/check_flat.py --dir $(CHECK_USED_SELFTEST)/$*/flat \
	  --modes func --corners SS --slices $(CHECK_SLICES) --clocks $(CHECK_CLOCKS), \
	  $(CHECK_USED_SELFTEST)/$*/flat/verdict.txt,flat timing,$(word 2,$(CHECK_USED_$*)))
	@$(call check_expect_failure,$(call power_breakdown_top,$(CHECK_ROOT)/flow/eq_cluster/power_units.tsv, \
	  $(CHECK_USED_SELFTEST)/$*/power.txt),$(CHECK_USED_SELFTEST)/$*/power_verdict.txt,power breakdown, \
	  $(word 3,$(CHECK_USED_$*)))

# Metal only: this build's layouts, or an ECO's, against those rebuilt from commit METAL_REFERENCE
# in build/reference/source with the commit's Makefile, both levels through their spare stages. Each
# level must pass two comparisons:
#   - the sign-off's frozen check (signoff/LEVEL_metal.toml) from the reference's final DEF, which
#     holds every cell in its place (base layers and fill included), the pins and the outline, and
#     leaves wires and vias free. The netlist and the clock tree are free too, since a metal-only
#     ECO rewires spare cells and may clock a spare flop; equivalence judges the logic.
#   - a per-layer XOR of the two GDS files over the whole hierarchy (the top's with its slices), in
#     which every layer but the metals and vias of METAL_LAYERS must be equal
# The frozen check refuses a start that is byte-equal to the final DEF, so such a DEF counts as
# kept without it. METAL_SOURCE can name another tree with build/LEVEL/final/LEVEL.def and .gds in
# place of the rebuilt commit. The comparison of release 2.1 with release 2.0 (M4 inside the SRAMs
# alone) is retired, and its result stands in the release 2.1 record. The reference is release 5.0,
# the base of the next metal-only ECO (METAL_REFERENCE=d1275b7 for one of release 4.0); ECO 2's
# comparison with release 3.0 stands in the release 3.1 record.
METAL_REFERENCE ?= 83aa5ef
METAL_COMMIT := $(shell git -C $(CHECK_ROOT) rev-parse -q --verify --short=7 '$(METAL_REFERENCE)^{commit}' 2>/dev/null)
METAL_DIR := $(CHECK_ROOT)/build/reference
METAL_BUILD := $(METAL_DIR)/source
METAL_SOURCE ?= $(METAL_BUILD)
METAL_PYTHON := $${PYTHON_EXE:-python3}
METAL_LEVELS := eq_slice eq_cluster

# The current side of each level, the build's own final DEF and GDS unless an ECO's are named, such
# as METAL_CURRENT_DEF_eq_cluster=build/eq_cluster_eco2/final/eq_cluster.def (absolute or from the
# repository root)
METAL_CURRENT_DEF_eq_slice ?= $(CHECK_ROOT)/build/eq_slice/final/eq_slice.def
METAL_CURRENT_GDS_eq_slice ?= $(CHECK_ROOT)/build/eq_slice/final/eq_slice.gds
METAL_CURRENT_DEF_eq_cluster ?= $(CHECK_ROOT)/build/eq_cluster/final/eq_cluster.def
METAL_CURRENT_GDS_eq_cluster ?= $(CHECK_ROOT)/build/eq_cluster/final/eq_cluster.gds

# Metal and via layers as the kit's GDS map (KLayout/asap7.lyt) writes them: M1 to M9 drawn, label
# and pin, V1 to V9 drawn. M1 may change because the power rails and the V1 vias on cell pins draw
# it outside the cells. V0 stands only inside the cells and is held with the base layers. Pad has
# no GDS layer in the map.
METAL_LAYERS := $(foreach layer,19 20 30 40 50 60 70 80 90,$(layer)/0 $(layer)/2 $(layer)/251) \
  $(foreach layer,21 25 35 45 55 65 75 85 95,$(layer)/0)

.PHONY: check-metal-only check-metal-only-selftest check-gds-xor-selftest metal-unknown-commit

ifeq ($(METAL_SOURCE),$(METAL_BUILD))
METAL_BUILT := $(if $(METAL_COMMIT),$(METAL_DIR)/$(METAL_COMMIT).built,metal-unknown-commit)
endif

metal-unknown-commit:
	@echo "metal only: $(METAL_REFERENCE) is no commit of this repository"; exit 1

$(METAL_DIR)/%.built:
	rm -rf $(METAL_BUILD) $(METAL_DIR)/*.built && mkdir -p $(METAL_BUILD)
	git -C $(CHECK_ROOT) archive $* | tar -x -C $(METAL_BUILD)
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(METAL_BUILD) --no-print-directory NUM_CORES=8 DESIGN=eq_slice \
	  synth place cts route final views gds spare spare-gds spare-views > $(METAL_DIR)/eq_slice.log 2>&1
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(METAL_BUILD) --no-print-directory NUM_CORES=8 DESIGN=eq_cluster \
	  synth place cts route final gds eco eco-gds spare spare-gds > $(METAL_DIR)/eq_cluster.log 2>&1
	touch $@

# $(1) level. Each prints the two files that it compares.
metal_frozen = reference=$(METAL_SOURCE)/build/$(1)/final/$(1).def; current=$(METAL_CURRENT_DEF_$(1)); \
  echo "frozen $(1): reference $$reference, current $$current"; \
  if [ "$$(realpath $$reference)" = "$$(realpath $$current)" ]; then \
    echo "FAIL  $(1): the reference is this build itself"; status=1; \
  elif cmp -s $$reference $$current; then \
    echo "same  $$current is byte-equal to the reference's, so every kept item holds"; \
  else \
    signoff run signoff/$(1)_metal.toml -D reference=$(METAL_SOURCE)/build -D current_def=$$current \
      -D current_gds=$(METAL_CURRENT_GDS_$(1)) --only frozen \
      --out $(METAL_DIR)/frozen/$(1) -j $(CHECK_THREADS) -v > $(METAL_DIR)/$(1).frozen.txt 2>&1; \
    cat $(METAL_DIR)/$(1).frozen.txt; grep -q '^PASS  frozen' $(METAL_DIR)/$(1).frozen.txt || status=1; \
  fi
metal_xor = echo "xor $(1): reference $(METAL_SOURCE)/build/$(1)/final/$(1).gds, current $(METAL_CURRENT_GDS_$(1))"; \
  $(METAL_PYTHON) scripts/gds_xor.py $(METAL_SOURCE)/build/$(1)/final/$(1).gds \
  $(METAL_CURRENT_GDS_$(1)) --top $(1) $(addprefix --allow ,$(METAL_LAYERS)) \
  > $(METAL_DIR)/$(1).xor.txt 2>&1 || status=1; cat $(METAL_DIR)/$(1).xor.txt

check-metal-only: $(METAL_BUILT) check-metal-only-selftest
	@cd $(CHECK_ROOT) && mkdir -p $(METAL_DIR) && status=0; \
	$(foreach level,$(METAL_LEVELS),echo "== $(level)"; $(call metal_frozen,$(level)); $(call metal_xor,$(level));) \
	if [ $$status = 0 ]; then echo "metal only: PASS against $(METAL_SOURCE)"; \
	else echo "metal only: FAIL against $(METAL_SOURCE)"; fi; \
	exit $$status

# A copy of DEF $(1) at $(2) with the spare cell of tests/cases/spare_moved.txt shifted as it says
METAL_MOVED = $(shell awk '!/^\#/ && NF == 3 { print $$1 }' $(CHECK_ROOT)/tests/cases/spare_moved.txt)
metal_move_spare = mkdir -p $(dir $(2)) && awk 'FNR == NR { if (!/^\#/ && NF == 3) { cell = $$1; dx = $$2; dy = $$3 } next } \
  $$1 == "-" && $$2 == cell && ($$5 == "PLACED" || $$5 == "FIXED") && $$6 == "(" { \
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$7 + dx " " $$8 + dy " )"); moved++ } \
  { print } \
  END { if (moved != 1) { print "spare_moved: " cell " found " moved + 0 " times" > "/dev/stderr"; exit 1 } }' \
  $(CHECK_ROOT)/tests/cases/spare_moved.txt $(1) > $(2)

# The current top (METAL_CURRENT_DEF_eq_cluster, a later ECO's) with the cell of
# tests/cases/top_moved.txt shifted as it says: against the rebuilt reference, the frozen check
# must fail and name that cell under placement
METAL_MOVED_CASE := $(CHECK_ROOT)/tests/cases/top_moved.txt
METAL_MOVED_TOP = $(shell awk '!/^\#/ && NF == 3 { print $$1 }' $(METAL_MOVED_CASE))
METAL_MOVED_DIR := $(METAL_DIR)/moved

.PHONY: check-metal-only-moved
check-metal-only-moved: $(METAL_BUILT)
	@rm -rf $(METAL_MOVED_DIR) && mkdir -p $(METAL_MOVED_DIR)
	@$(subst $(CHECK_ROOT)/tests/cases/spare_moved.txt,$(METAL_MOVED_CASE),$(call metal_move_spare,$(METAL_CURRENT_DEF_eq_cluster),$(METAL_MOVED_DIR)/eq_cluster.def))
	@echo "frozen eq_cluster: reference $(METAL_SOURCE)/build/eq_cluster/final/eq_cluster.def, current $(METAL_MOVED_DIR)/eq_cluster.def"
	@$(call check_expect_failure,cd $(CHECK_ROOT) && signoff run signoff/eq_cluster_metal.toml -D reference=$(METAL_SOURCE)/build \
	  -D current_def=$(METAL_MOVED_DIR)/eq_cluster.def -D current_gds=$(METAL_CURRENT_GDS_eq_cluster) --only frozen \
	  --out $(METAL_MOVED_DIR)/frozen -j $(CHECK_THREADS) -v,$(METAL_MOVED_DIR)/verdict.txt,frozen check, \
	  FAIL++frozen +*fail+placement:+1+changes:+$(METAL_MOVED_TOP)+)

check-gds-xor-selftest:
	$(METAL_PYTHON) $(CHECK_ROOT)/scripts/gds_xor_selftest.py

# The slice's final DEF with one spare cell moved by a site, as the reference of its frozen check
METAL_SELFTEST := $(METAL_DIR)/selftest
check-metal-only-selftest: check-gds-xor-selftest
	@rm -rf $(METAL_SELFTEST)
	@$(call metal_move_spare,$(CHECK_ROOT)/build/eq_slice/final/eq_slice.def,$(METAL_SELFTEST)/eq_slice/final/eq_slice.def)
	@$(call check_expect_failure,cd $(CHECK_ROOT) && signoff run signoff/eq_slice_metal.toml -D reference=$(METAL_SELFTEST) \
	  --only frozen --out $(METAL_SELFTEST)/frozen -j $(CHECK_THREADS) -v,$(METAL_SELFTEST)/verdict.txt,frozen check, \
	  FAIL++frozen +*fail+placement:+1+changes:+$(METAL_MOVED)+)

# The kit's deck on candidate landings, each alone and on an SRAM pin (runs, SRAM landings)
.PHONY: landing-trial
landing-trial:
	$(METAL_PYTHON) scripts/landing_trial.py
