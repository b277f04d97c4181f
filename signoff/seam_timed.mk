# The seam as timed: two clusters abutted in a lane on the top's hand-off views

ifndef check_expect_failure
$(error signoff/seam_timed.mk needs signoff/checks.mk included before it)
endif

SEAM_HANDOFF ?= $(CHECK_ROOT)/build/handoff
SEAM_TIMED_DIR ?= $(CHECK_ROOT)/build/lane/seam_timed
SEAM_SELFTEST ?= $(SEAM_TIMED_DIR)/selftest
SEAM_BITS ?= 48
SEAM_VIEW_SS := slow
SEAM_VIEW_FF := fast
SEAM_SETUP_CORNER := SS
SEAM_HOLD_CORNER := FF

# The west cluster's overlap_out drives the east one's overlap_in. Setup is timed at the slow
# corner and hold at the fast one. A skew is the receiver's clock arrival less the sender's, and
# the lane holds the seam to 200 ps with the receiver early and to 100 ps with it late.
SEAM_SETUP_SKEWS ?= 0 -200
SEAM_HOLD_SKEWS ?= 0 100
SEAM_SKEWS := $(sort $(SEAM_SETUP_SKEWS) $(SEAM_HOLD_SKEWS))

# AXI4-Lite at the seam: the west cluster's master port meets the east one's slave port on axi_clk.
# Here a skew is the east cluster's axi_clk arrival less the west one's. Each cluster holds clk 0 to
# 200 ps before its western neighbour and up to 100 ps after it, and axi_clk comes within 40 ps of
# clk, so the east cluster's axi_clk is at most 280 ps early and 180 ps late. Requests run west to
# east, responses and readies east to west, and each takes the two ends of the window that cost it
# setup and hold.
SEAM_AXI_EARLY ?= -280
SEAM_AXI_LATE ?= 180
SEAM_AXI_REQUESTS := awvalid awaddr:14 wvalid wdata:32 wstrb:4 bready arvalid araddr:14 rready
SEAM_AXI_RESPONSES := awready wready bvalid bresp:2 arready rvalid rdata:32 rresp:2
SEAM_AXI_CASES := requests:setup:$(SEAM_SETUP_CORNER):$(SEAM_AXI_EARLY) requests:hold:$(SEAM_HOLD_CORNER):$(SEAM_AXI_LATE) \
  responses:setup:$(SEAM_SETUP_CORNER):$(SEAM_AXI_LATE) responses:hold:$(SEAM_HOLD_CORNER):$(SEAM_AXI_EARLY)
SEAM_AXI_SKEWS := 0 $(SEAM_AXI_EARLY) $(SEAM_AXI_LATE)
seam_axi_bits = --requests $(SEAM_AXI_REQUESTS) --responses $(SEAM_AXI_RESPONSES)

# The views carry the constraints' 5% derates in their setup and hold arcs but not in their
# clock-to-output arcs, as a session on the top's own netlist and parasitics shows. The lane
# therefore derates the clusters' cell delays, which moves the clock-to-output arcs alone, so that
# every arc counts the derates once. Each arc as the lane times it must then match the top's
# derated path within SEAM_ARC_TOLERANCE ps; the derates move each arc by 14 ps or more.
SEAM_ARC_TOLERANCE ?= 3.0
SEAM_DELAY_DERATE ?= 1
SEAM_SELFTEST_MARGIN ?= 25

SEAM_LANE := $(SEAM_TIMED_DIR)/lane
seam_view = $(SEAM_HANDOFF)/eq_cluster/eq_cluster_$(SEAM_VIEW_$(1)).lib

.PHONY: check-seam-timed check-seam-timed-selftest seam-timed-runs

# $(1) stem, $(2) skews of clk, $(3) the cluster's view, $(4) skews of axi_clk
seam_lane_session = cd $(CHECK_ROOT) && $(call check_session,$(1),SEAM_LEVEL=lane SEAM_REPORT=$(1).txt \
  SEAM_SETTINGS=$(SEAM_LANE)/settings.txt SEAM_NETLIST=$(SEAM_LANE)/eq_lane.v SEAM_TOP=eq_lane SEAM_LIBS="$(3)" \
  SEAM_SKEWS="$(2)" SEAM_AXI_SKEWS="$(4)" SEAM_DELAY_DERATE=$(SEAM_DELAY_DERATE) \
  $(call check_layout_session,flow/checks/seam.tcl))

# The top's netlist and parasitics of the hand-off on the functional constraints. $(1) corner.
seam_top_session = cd $(CHECK_ROOT) && $(call check_session,$(SEAM_TIMED_DIR)/top_$(1),SEAM_LEVEL=top \
  SEAM_REPORT=$(SEAM_TIMED_DIR)/top_$(1).txt SEAM_SETTINGS=$(SEAM_LANE)/settings.txt \
  SEAM_NETLIST=$(SEAM_HANDOFF)/eq_cluster/eq_cluster.v SEAM_TOP=eq_cluster \
  SEAM_LIBS="$(call check_libs,$(1)) $(SEAM_HANDOFF)/eq_slice/eq_slice_$(SEAM_VIEW_$(1)).lib" \
  SEAM_SPEF=$(SEAM_HANDOFF)/eq_cluster/eq_cluster.rcx_patterns.spef \
  SEAM_SDC=$(CHECK_ROOT)/constraints/eq_cluster.func.sdc \
  $(call check_layout_session,flow/checks/seam.tcl))

seam_judge = python3 $(CHECK_ROOT)/scripts/seam_timing.py judge --dir $(1) --bits $(SEAM_BITS) $(seam_axi_bits) \
  --tolerance $(SEAM_ARC_TOLERANCE) $(2)
seam_cases = $(foreach skew,$(SEAM_SETUP_SKEWS),--case setup $(SEAM_SETUP_CORNER) $(skew)) \
  $(foreach skew,$(SEAM_HOLD_SKEWS),--case hold $(SEAM_HOLD_CORNER) $(skew))
# $(1) an AXI case as direction:check:corner:skew, $(2) another skew in its place
seam_axi_case = --axi-case $(wordlist 1,3,$(subst :, ,$(1))) $(or $(2),$(lastword $(subst :, ,$(1))))
seam_axi_cases = $(foreach case,$(SEAM_AXI_CASES),$(call seam_axi_case,$(case)))

seam-timed-runs:
	@rm -rf $(SEAM_TIMED_DIR) && mkdir -p $(SEAM_TIMED_DIR)
	@python3 $(CHECK_ROOT)/scripts/seam_timing.py lane --netlist $(SEAM_HANDOFF)/eq_cluster/eq_cluster.v \
	  --sdc $(CHECK_ROOT)/constraints/eq_cluster.func.sdc --bits $(SEAM_BITS) $(seam_axi_bits) --dir $(SEAM_LANE)
	@$(foreach corner,$(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER), \
	  $(call seam_lane_session,$(SEAM_TIMED_DIR)/lane_$(corner),$(SEAM_SKEWS),$(call seam_view,$(corner)),$(SEAM_AXI_SKEWS)); \
	  $(call seam_top_session,$(corner));)

check-seam-timed: seam-timed-runs
	@$(call seam_judge,$(SEAM_TIMED_DIR),$(seam_cases) $(seam_axi_cases) --arcs $(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER) \
	  --table $(SEAM_TIMED_DIR)/slacks.tsv)

# Skews 25 ps past the measured zero-skew slacks: the receiver earlier must fail setup and pass
# hold, and later must fail hold and pass setup. Each AXI case at its own skew 25 ps past its
# measured failing point must fail while the other three, at the window's ends, pass. Then a lane
# whose view is missing.
seam_skews = python3 $(CHECK_ROOT)/scripts/seam_timing.py skews --dir $(SEAM_TIMED_DIR) --bits $(SEAM_BITS) \
  $(seam_axi_bits) --setup-corner $(SEAM_SETUP_CORNER) --hold-corner $(SEAM_HOLD_CORNER) --margin $(SEAM_SELFTEST_MARGIN)
seam_axi_skews = python3 $(CHECK_ROOT)/scripts/seam_timing.py axi-skews --dir $(SEAM_TIMED_DIR) --bits $(SEAM_BITS) \
  $(seam_axi_bits) $(foreach case,$(SEAM_AXI_CASES),--case $(wordlist 1,3,$(subst :, ,$(case)))) \
  --margin $(SEAM_SELFTEST_MARGIN)
# $(1) an AXI case: the start of its verdict line's name
seam_axi_name = $(word 1,$(subst :, ,$(1)))+$(word 2,$(subst :, ,$(1)))+$(word 3,$(subst :, ,$(1)))+skew
# $(1) number of the AXI case in SEAM_AXI_CASES, $(2) its failing skew
seam_axi_selftest = $(call check_expect_failure,$(call seam_judge,$(SEAM_SELFTEST),$(foreach number,1 2 3 4, \
  $(call seam_axi_case,$(word $(number),$(SEAM_AXI_CASES)),$(if $(filter $(number),$(1)),$(2))))), \
  $(SEAM_SELFTEST)/verdict_axi_$(1).txt,seam timing,$(foreach number,1 2 3 4, \
  $(if $(filter $(number),$(1)),FAIL,PASS)+$(call seam_axi_name,$(word $(number),$(SEAM_AXI_CASES)))))

check-seam-timed-selftest: seam-timed-runs
	@rm -rf $(SEAM_SELFTEST) && mkdir -p $(SEAM_SELFTEST)/missing
	@skews=$$($(seam_skews)) || { echo "$$skews"; exit 1; }; \
	  axi_skews=$$($(seam_axi_skews)) || { echo "$$axi_skews"; exit 1; }; set -- $$skews $$axi_skews; \
	  echo "selftest: receiver earlier by $${1#-} ps for setup, later by $$2 ps for hold"; \
	  echo "selftest: the east cluster's axi_clk at $$3 ps for request setup, $$4 ps for request hold," \
	    "$$5 ps for response setup and $$6 ps for response hold"; \
	  $(foreach corner,$(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER), \
	    $(call seam_lane_session,$(SEAM_SELFTEST)/lane_$(corner),0 $$1 $$2,$(call seam_view,$(corner)), \
	    $(SEAM_AXI_SKEWS) $$3 $$4 $$5 $$6);) \
	  $(call check_expect_failure,$(call seam_judge,$(SEAM_SELFTEST),--case setup $(SEAM_SETUP_CORNER) $$1 \
	    --case hold $(SEAM_HOLD_CORNER) $$1 --case hold $(SEAM_HOLD_CORNER) $$2 --case setup $(SEAM_SETUP_CORNER) $$2), \
	    $(SEAM_SELFTEST)/verdict.txt,seam timing,FAIL+setup+$(SEAM_SETUP_CORNER)+skew+- \
	    PASS+hold+$(SEAM_HOLD_CORNER)+skew+- FAIL+hold+$(SEAM_HOLD_CORNER)+skew+[0-9] \
	    PASS+setup+$(SEAM_SETUP_CORNER)+skew+[0-9]); \
	  $(call seam_axi_selftest,1,$$3); $(call seam_axi_selftest,2,$$4); \
	  $(call seam_axi_selftest,3,$$5); $(call seam_axi_selftest,4,$$6)
	@$(call seam_lane_session,$(SEAM_SELFTEST)/missing/lane_$(SEAM_SETUP_CORNER),0, \
	  $(SEAM_SELFTEST)/missing/eq_cluster_$(SEAM_VIEW_$(SEAM_SETUP_CORNER)).lib,0)
	@$(call check_expect_failure,$(call seam_judge,$(SEAM_SELFTEST)/missing,--case setup $(SEAM_SETUP_CORNER) 0), \
	  $(SEAM_SELFTEST)/missing/verdict.txt,seam timing,FAIL+lane+$(SEAM_SETUP_CORNER):)
