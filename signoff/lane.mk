# The top's drop under a uniform 45 um bump grid, for the chip's information (make grid-sweep)

ifndef check_expect_failure
$(error signoff/lane.mk needs signoff/checks.mk included before it)
endif

LANE_DIR ?= $(CHECK_ROOT)/build/lane
GRID_DIR := $(LANE_DIR)/grid
GRID_DEF ?= $(CHECK_ROOT)/build/eq_cluster/final/eq_cluster.def
GRID_BASE := $(CHECK_ROOT)/signoff/eq_cluster_spares.toml
GRID_SWEEP := python3 $(CHECK_ROOT)/scripts/grid_sweep.py

# Twenty phases 4.5 um apart over the 90 um in which the grid's net pattern repeats, each run with
# the bumps that lie partly on the die and with whole bumps alone. The drop runs on one thread, so
# make -j sets how many run side by side.
GRID_PHASES := $(shell seq -f %05.1f 0 4.5 85.5)
GRID_RUNS := $(foreach phase,$(GRID_PHASES),phase_$(phase)_part phase_$(phase)_whole)

.PHONY: grid-sweep grid-sweep-runs grid-sweep-selftest

# A run that finds a drop over 1.7% ends with SIGNOFF FAIL, which is a figure here and not an error;
# the report fails where a run left no drop to read.
$(GRID_DIR)/runs/%.done: $(GRID_DEF) $(GRID_BASE) $(CHECK_ROOT)/signoff/eq_cluster.common.toml \
    $(CHECK_ROOT)/scripts/bump_sources.py $(CHECK_ROOT)/scripts/grid_sweep.py
	@mkdir -p $(GRID_DIR)/configs $(GRID_DIR)/runs
	@$(GRID_SWEEP) config --phase $(word 2,$(subst _, ,$*)) --kind $(word 3,$(subst _, ,$*)) --base $(GRID_BASE) \
	  --def $(GRID_DEF) --out $(GRID_DIR)/configs/$*.toml
	@cd $(CHECK_ROOT) && signoff run $(GRID_DIR)/configs/$*.toml --only ir --out $(GRID_DIR)/runs/$* -j 1 \
	  > $(GRID_DIR)/runs/$*.log 2>&1; echo "$$?" > $(GRID_DIR)/runs/$*.status
	@tail -n 1 $(GRID_DIR)/runs/$*.log
	@touch $@

grid-sweep-runs: $(foreach run,$(GRID_RUNS),$(GRID_DIR)/runs/$(run).done)

grid-sweep: grid-sweep-runs
	@$(GRID_SWEEP) report --dir $(GRID_DIR) --output $(GRID_DIR)/sweep.txt

# A sweep of one phase whose whole-bump run is missing and whose other run's report has an
# unreadable VSS item (tests/cases/grid_sweep_unread.json)
GRID_SELFTEST := $(CHECK_SELFTEST)/grid_sweep

grid-sweep-selftest:
	@rm -rf $(GRID_SELFTEST) && mkdir -p $(GRID_SELFTEST)/configs $(GRID_SELFTEST)/runs/phase_000.0_part
	@$(GRID_SWEEP) config --phase 0 --kind part --base $(GRID_BASE) --def $(CHECK_ROOT)/tests/cases/bump_die_narrow.def \
	  --out $(GRID_SELFTEST)/configs/phase_000.0_part.toml > /dev/null
	@$(GRID_SWEEP) config --phase 0 --kind whole --base $(GRID_BASE) --def $(CHECK_ROOT)/tests/cases/bump_die_narrow.def \
	  --out $(GRID_SELFTEST)/configs/phase_000.0_whole.toml > /dev/null
	@cp $(CHECK_ROOT)/tests/cases/grid_sweep_unread.json $(GRID_SELFTEST)/runs/phase_000.0_part/report.json
	@$(call check_expect_failure,$(GRID_SWEEP) report --dir $(GRID_SELFTEST) --span 4.5, \
	  $(GRID_SELFTEST)/verdict.txt,grid sweep,FAIL+grid+sweep:+phase_000.0_part:+.*unread+drop/VSS \
	  FAIL+grid+sweep:+phase_000.0_whole:+no+report grid+sweep:+FAIL,+2+runs)
