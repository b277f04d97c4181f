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

# The views carry the constraints' 5% derates in their setup and hold arcs but not in their
# clock-to-output arcs, as a session on the top's own netlist and parasitics shows. The lane
# therefore derates the clusters' cell delays, which moves the clock-to-output arcs alone, so that
# every arc counts the derates once. Each arc as the lane times it must then match the top's
# derated path within SEAM_ARC_TOLERANCE ps; the derates move each arc by 15 ps or more.
SEAM_ARC_TOLERANCE ?= 3.0
SEAM_DELAY_DERATE ?= 1
SEAM_SELFTEST_MARGIN ?= 25

SEAM_LANE := $(SEAM_TIMED_DIR)/lane
seam_view = $(SEAM_HANDOFF)/eq_cluster/eq_cluster_$(SEAM_VIEW_$(1)).lib

.PHONY: check-seam-timed check-seam-timed-selftest seam-timed-runs

# $(1) stem, $(2) skews, $(3) the cluster's view
seam_lane_session = cd $(CHECK_ROOT) && $(call check_session,$(1),SEAM_LEVEL=lane SEAM_REPORT=$(1).txt \
  SEAM_SETTINGS=$(SEAM_LANE)/settings.txt SEAM_NETLIST=$(SEAM_LANE)/eq_lane.v SEAM_TOP=eq_lane SEAM_LIBS="$(3)" \
  SEAM_SKEWS="$(2)" SEAM_DELAY_DERATE=$(SEAM_DELAY_DERATE) $(call check_layout_session,flow/checks/seam.tcl))

# The top's netlist and parasitics of the hand-off on the functional constraints. $(1) corner.
seam_top_session = cd $(CHECK_ROOT) && $(call check_session,$(SEAM_TIMED_DIR)/top_$(1),SEAM_LEVEL=top \
  SEAM_REPORT=$(SEAM_TIMED_DIR)/top_$(1).txt SEAM_SETTINGS=$(SEAM_LANE)/settings.txt \
  SEAM_NETLIST=$(SEAM_HANDOFF)/eq_cluster/eq_cluster.v SEAM_TOP=eq_cluster \
  SEAM_LIBS="$(call check_libs,$(1)) $(SEAM_HANDOFF)/eq_slice/eq_slice_$(SEAM_VIEW_$(1)).lib" \
  SEAM_SPEF=$(SEAM_HANDOFF)/eq_cluster/eq_cluster.rcx_patterns.spef \
  SEAM_SDC=$(CHECK_ROOT)/constraints/eq_cluster.func.sdc \
  $(call check_layout_session,flow/checks/seam.tcl))

seam_judge = python3 $(CHECK_ROOT)/scripts/seam_timing.py judge --dir $(1) --bits $(SEAM_BITS) \
  --tolerance $(SEAM_ARC_TOLERANCE) $(2)
seam_cases = $(foreach skew,$(SEAM_SETUP_SKEWS),--case setup $(SEAM_SETUP_CORNER) $(skew)) \
  $(foreach skew,$(SEAM_HOLD_SKEWS),--case hold $(SEAM_HOLD_CORNER) $(skew))

seam-timed-runs:
	@rm -rf $(SEAM_TIMED_DIR) && mkdir -p $(SEAM_TIMED_DIR)
	@python3 $(CHECK_ROOT)/scripts/seam_timing.py lane --netlist $(SEAM_HANDOFF)/eq_cluster/eq_cluster.v \
	  --sdc $(CHECK_ROOT)/constraints/eq_cluster.func.sdc --bits $(SEAM_BITS) --dir $(SEAM_LANE)
	@$(foreach corner,$(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER), \
	  $(call seam_lane_session,$(SEAM_TIMED_DIR)/lane_$(corner),$(SEAM_SKEWS),$(call seam_view,$(corner))); \
	  $(call seam_top_session,$(corner));)

check-seam-timed: seam-timed-runs
	@$(call seam_judge,$(SEAM_TIMED_DIR),$(seam_cases) --arcs $(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER) \
	  --table $(SEAM_TIMED_DIR)/slacks.tsv)

# Skews 25 ps past the measured zero-skew slacks: the receiver earlier must fail setup and pass
# hold, and later must fail hold and pass setup. Then a lane whose view is missing.
seam_skews = python3 $(CHECK_ROOT)/scripts/seam_timing.py skews --dir $(SEAM_TIMED_DIR) --bits $(SEAM_BITS) \
  --setup-corner $(SEAM_SETUP_CORNER) --hold-corner $(SEAM_HOLD_CORNER) --margin $(SEAM_SELFTEST_MARGIN)

check-seam-timed-selftest: seam-timed-runs
	@rm -rf $(SEAM_SELFTEST) && mkdir -p $(SEAM_SELFTEST)/missing
	@skews=$$($(seam_skews)) || { echo "$$skews"; exit 1; }; set -- $$skews; \
	  echo "selftest: receiver earlier by $${1#-} ps for setup, later by $$2 ps for hold"; \
	  $(foreach corner,$(SEAM_SETUP_CORNER) $(SEAM_HOLD_CORNER), \
	    $(call seam_lane_session,$(SEAM_SELFTEST)/lane_$(corner),0 $$1 $$2,$(call seam_view,$(corner)));) \
	  $(call check_expect_failure,$(call seam_judge,$(SEAM_SELFTEST),--case setup $(SEAM_SETUP_CORNER) $$1 \
	    --case hold $(SEAM_HOLD_CORNER) $$1 --case hold $(SEAM_HOLD_CORNER) $$2 --case setup $(SEAM_SETUP_CORNER) $$2), \
	    $(SEAM_SELFTEST)/verdict.txt,seam timing,FAIL+setup+$(SEAM_SETUP_CORNER)+skew+- \
	    PASS+hold+$(SEAM_HOLD_CORNER)+skew+- FAIL+hold+$(SEAM_HOLD_CORNER)+skew+[0-9] \
	    PASS+setup+$(SEAM_SETUP_CORNER)+skew+[0-9])
	@$(call seam_lane_session,$(SEAM_SELFTEST)/missing/lane_$(SEAM_SETUP_CORNER),0, \
	  $(SEAM_SELFTEST)/missing/eq_cluster_$(SEAM_VIEW_$(SEAM_SETUP_CORNER)).lib)
	@$(call check_expect_failure,$(call seam_judge,$(SEAM_SELFTEST)/missing,--case setup $(SEAM_SETUP_CORNER) 0), \
	  $(SEAM_SELFTEST)/missing/verdict.txt,seam timing,FAIL+lane+$(SEAM_SETUP_CORNER):)
