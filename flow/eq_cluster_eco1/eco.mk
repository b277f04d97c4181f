# ECO 1 of the top (GRAD_PEAK), on release 1.0's routed database. Included by the Makefile.

ECO1_DIR := $(ROOT)/build/eq_cluster_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_PATCH := $(ROOT)/eco/eco1.patch
ECO1_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv)) $(ROOT)/design.json

# Files of the release's levels that the ECO reads. The Makefile's own rules build them under
# another DESIGN, so they go into the stamps' keys by content and are never prerequisites here,
# which would start those rules. ECO1_ settings stay out of the other stages' keys (KNOBS).
eco1_content = $(if $(wildcard $(1)),$(shell cat $(1) | sha256sum | cut -c1-16),missing)

$(ECO1_STAMPS)/%.sha256: FORCE
	+@mkdir -p $(ECO1_STAMPS)
	+@bash scripts/stamp.sh $@ $(call quote,$(strip $(ECO1_KEY))) $(filter-out FORCE,$^)

.PHONY: eco1-source

# Patched copy of the RTL and bench, with its own design.json
eco1-source: $(ECO1_SRC)/design.json

$(ECO1_STAMPS)/source.sha256: $(ECO1_PATCH) $(ECO1_SOURCES) scripts/eco_design.py
$(ECO1_STAMPS)/source.sha256: private ECO1_KEY = source

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/source.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	python3 scripts/eco_design.py $(ECO1_SRC)

# Synthesis of the patched top, as the release's top is synthesized

.PHONY: eco1-synth

ECO1_CONFIG := $(ROOT)/flow/eq_cluster_eco1/config.mk
ECO1_FLOW_ARGS = DESIGN_CONFIG=$(ECO1_CONFIG) WORK_HOME=$(ECO1_DIR) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
ECO1_NETLIST := $(ECO1_DIR)/synth/eq_cluster.v
ECO1_SYNTH_RESULTS := $(ECO1_DIR)/results/asap7/eq_cluster/base
ECO1_SLICE_VIEW := $(ROOT)/build/eq_slice/abstract/eq_slice_slow.lib

eco1-synth: $(ECO1_NETLIST)

$(ECO1_STAMPS)/synth.sha256: $(ECO1_STAMPS)/source.sha256 $(ROOT)/constraints/eq_cluster.func.sdc \
  $(TOP_SYNTH_SCRIPT) $(ROOT)/flow/eq_cluster/config.mk $(ECO1_CONFIG)
$(ECO1_STAMPS)/synth.sha256: private ECO1_KEY = $(SYNTH_VERSION) $(FLOW_KEY) \
  slice_view=$(call eco1_content,$(ECO1_SLICE_VIEW))

$(ECO1_NETLIST): FLOW_ARGS = $(ECO1_FLOW_ARGS)
$(ECO1_NETLIST): $(ECO1_SRC)/design.json $(ECO1_STAMPS)/synth.sha256
	mkdir -p $(ECO1_DIR)/synth $(foreach kind,results reports logs,$(ECO1_DIR)/$(kind)/asap7/eq_cluster/base)
	$(SYNTHESIZE_IN_FLOW) 2>&1 | tee $(ECO1_DIR)/synth/synth.log
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $@

# Layout steps on a copy of the release's database after its hold ECO, each saving a database of
# its own under db/. The flow variant eco1 keeps their logs apart from the synthesis run's.

ECO1_START := $(ROOT)/build/eq_cluster/results/asap7/eq_cluster/base/6_eco.odb
ECO1_START_STAMP := $(ROOT)/build/eq_cluster/stamps/6_eco.sha256
ECO1_BEFORE := $(ROOT)/build/eq_cluster/synth/eq_cluster.v
ECO1_DB := $(ECO1_DIR)/db
ECO1_FLOW := $(ROOT)/flow/eq_cluster_eco1
ECO1_RUN = $(LAYOUT_FLOW) $(ECO1_FLOW_ARGS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_FLOW)/$(1).tcl \
  RUN_LOG_NAME_STEM=eco1_$(1)
# target density of the placer for the new cells
ECO1_DENSITY ?= 0.6
ECO1_PAD ?= 2
ECO1_LAYOUT_KEY = $(LAYOUT_KEY) ECO1_DENSITY=$(ECO1_DENSITY) ECO1_PAD=$(ECO1_PAD)

.PHONY: eco1-cones eco1-place eco1-grt eco1-route eco1-repair eco1-final eco1

eco1-cones: $(ECO1_DB)/1_cones.odb

$(ECO1_STAMPS)/1_cones.sha256: $(ECO1_STAMPS)/synth.sha256 $(ECO1_START_STAMP) $(ROOT)/eco/eco1.registers \
  scripts/eco_cones.py $(ECO1_FLOW)/cones.tcl $(COMMON_DIR)/scan.tcl
$(ECO1_STAMPS)/1_cones.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/1_cones.odb: $(ECO1_NETLIST) $(ECO1_START) $(ECO1_STAMPS)/1_cones.sha256
	mkdir -p $(ECO1_DB) $(ECO1_DIR)/logs/asap7/eq_cluster/eco1 $(ECO1_DIR)/results/asap7/eq_cluster/eco1 \
	  $(ECO1_DIR)/reports/asap7/eq_cluster/eco1 $(ECO1_DIR)/objects/asap7/eq_cluster/eco1
	python3 scripts/eco_cones.py $(ECO1_BEFORE) $(ECO1_NETLIST) $(ROOT)/eco/eco1.registers \
	  $(ECO1_DB)/cones_lists.tcl $(ECO1_DB)/cones_netlist.txt $(SYNTH_LIBS) $(ECO1_SLICE_VIEW)
	$(call ECO1_RUN,cones) ECO1_START=$(ECO1_START) ECO1_LISTS=$(ECO1_DB)/cones_lists.tcl \
	  ECO1_REPORT=$(ECO1_DB)/cones.txt ECO1_START_CELLS=$(ECO1_DB)/start_cells.txt ECO1_OUT=$@

eco1-place: $(ECO1_DB)/2_place.odb

$(ECO1_STAMPS)/2_place.sha256: $(ECO1_STAMPS)/1_cones.sha256 $(ECO1_FLOW)/place.tcl $(ECO1_FLOW)/common.tcl $(COMMON_DIR)/scan.tcl \
  $(TOOLS_DIR)/eco1_repair.tcl \
  $(ROOT)/constraints/eq_cluster.func.sdc
$(ECO1_STAMPS)/2_place.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/2_place.odb: $(ECO1_DB)/1_cones.odb $(ECO1_STAMPS)/2_place.sha256
	$(call ECO1_RUN,place) ECO1_IN=$< ECO1_CELLS=$(ECO1_DB)/cones.txt ECO1_REPORT=$(ECO1_DB)/place.txt ECO1_NETS=$(ECO1_DB)/place_nets.txt \
	  ECO1_SDC=$(ROOT)/constraints/eq_cluster.func.sdc ECO1_DENSITY=$(ECO1_DENSITY) ECO1_PAD=$(ECO1_PAD) \
	  ECO1_REPAIR=$(TOOLS_DIR)/eco1_repair.tcl ECO1_OUT=$@

eco1-grt: $(ECO1_DB)/3_grt.odb

$(ECO1_STAMPS)/3_grt.sha256: $(ECO1_STAMPS)/2_place.sha256 $(ECO1_FLOW)/grt.tcl $(ROOT)/flow/eq_cluster/route.mk \
  $(ROOT)/constraints/eq_cluster.func.sdc
$(ECO1_STAMPS)/3_grt.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/3_grt.odb: $(ECO1_DB)/2_place.odb $(ECO1_STAMPS)/3_grt.sha256
	$(call ECO1_RUN,grt) ECO1_IN=$< ECO1_NETS=$(ECO1_DB)/place_nets.txt ECO1_SDC=$(ROOT)/constraints/eq_cluster.func.sdc \
	  ECO1_CONGESTION=$(ECO1_DB)/grt_congestion.rpt ECO1_OUT=$@

eco1-route: $(ECO1_DB)/4_route.odb

$(ECO1_STAMPS)/4_route.sha256: $(ECO1_STAMPS)/3_grt.sha256 $(ECO1_FLOW)/route.tcl $(ROOT)/constraints/eq_cluster.func.sdc
$(ECO1_STAMPS)/4_route.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/4_route.odb: $(ECO1_DB)/3_grt.odb $(ECO1_STAMPS)/4_route.sha256
	$(call ECO1_RUN,route) ECO1_IN=$< ECO1_DRC=$(ECO1_DB)/route_drc.rpt ECO1_SDC=$(ROOT)/constraints/eq_cluster.func.sdc \
	  ECO1_OUT=$@

eco1-repair: $(ECO1_DB)/5_repair.odb

$(ECO1_STAMPS)/5_repair.sha256: $(ECO1_STAMPS)/4_route.sha256 $(ECO1_FLOW)/repair.tcl $(ECO1_FLOW)/common.tcl $(TOOLS_DIR)/eco1_repair.tcl \
  $(ROOT)/constraints/eq_cluster.func.sdc
$(ECO1_STAMPS)/5_repair.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/5_repair.odb: $(ECO1_DB)/4_route.odb $(ECO1_STAMPS)/5_repair.sha256
	$(call ECO1_RUN,repair) ECO1_IN=$< ECO1_START_CELLS=$(ECO1_DB)/start_cells.txt \
	  ECO1_CELLS=$(ECO1_DB)/cones.txt ECO1_PLACE=$(ECO1_DB)/place.txt ECO1_SDC=$(ROOT)/constraints/eq_cluster.func.sdc \
	  ECO1_SPEF=$(ECO1_DB)/5_repair.spef ECO1_DRC=$(ECO1_DB)/repair_drc.rpt ECO1_REPORT=$(ECO1_DB)/repair.txt \
	  ECO1_REPAIR=$(TOOLS_DIR)/eco1_repair.tcl ECO1_OUT=$@ ECO1_OUT_SDC=$(ECO1_DB)/5_repair.sdc

# Slack of every endpoint before and after the ECO, each on its own database's extraction

ECO1_SLACK = $(LAYOUT_FLOW) $(ECO1_FLOW_ARGS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO1_FLOW)/slack.tcl \
  RUN_LOG_NAME_STEM=eco1_slack_$(1) SLACK_DB=$(2) SLACK_SDC=$(ROOT)/constraints/eq_cluster.func.sdc \
  SLACK_SPEF=$(ECO1_DB)/slack_$(1).spef SLACK_OUT=$(ECO1_DB)/slack_$(1).txt

$(ECO1_STAMPS)/slack_start.sha256: $(ECO1_START_STAMP) $(ECO1_FLOW)/slack.tcl $(ROOT)/constraints/eq_cluster.func.sdc
$(ECO1_STAMPS)/slack_start.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/slack_start.txt: $(ECO1_START) $(ECO1_STAMPS)/slack_start.sha256
	mkdir -p $(ECO1_DB)
	$(call ECO1_SLACK,start,$(ECO1_START))

# Fill and checks, then the sign-off's files under final/: DEF and netlists from the final
# database, and the GDS merged in the flow variant eco1 from the DEF without routing blockages

ECO1_RESULTS := $(ECO1_DIR)/results/asap7/eq_cluster/eco1
ECO1_FINAL := $(ECO1_DIR)/final

eco1-final: $(ECO1_FINAL)/eq_cluster.gds

$(ECO1_STAMPS)/6_final.sha256: $(ECO1_STAMPS)/5_repair.sha256 $(ECO1_FLOW)/final.tcl $(TOOLS_DIR)/cluster_eco.tcl
$(ECO1_STAMPS)/6_final.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/6_final.odb: $(ECO1_DB)/5_repair.odb $(ECO1_STAMPS)/6_final.sha256
	mkdir -p $(ECO1_RESULTS)
	$(call ECO1_RUN,final) ECO1_IN=$< ECO1_CHECKS=$(TOOLS_DIR)/cluster_eco.tcl \
	  ECO1_ANTENNAS=$(ECO1_DB)/antennas.log ECO1_OUT=$@ ECO1_OUT_DEF=$(ECO1_RESULTS)/6_final.def
	cp $(ECO1_DB)/5_repair.sdc $(ECO1_DB)/6_final.sdc

$(ECO1_STAMPS)/final_files.sha256: $(ECO1_STAMPS)/6_final.sha256 $(COMMON_DIR)/export.tcl $(COMMON_DIR)/picture.tcl
$(ECO1_STAMPS)/final_files.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY) \
  slice_lef=$(call eco1_content,$(PICTURE_LEFS_eq_cluster)) slice_gds=$(call eco1_content,$(SLICE_GDS_eq_cluster))

$(ECO1_FINAL)/eq_cluster.gds: $(ECO1_DB)/6_final.odb $(ECO1_STAMPS)/final_files.sha256
	$(LAYOUT_FLOW) $(ECO1_FLOW_ARGS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(COMMON_DIR)/export.tcl \
	  RUN_LOG_NAME_STEM=eco1_export EXPORT_DB=$< EXPORT_DIR=$(ECO1_FINAL) EXPORT_NAME=eq_cluster
	$(LAYOUT_FLOW) $(ECO1_FLOW_ARGS) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_eq_cluster)" \
	  PICTURE_DEF=$(ECO1_FINAL)/eq_cluster.def PICTURE_FILE=$(ECO1_FINAL)/eq_cluster.png \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/picture.tcl > $(ECO1_FINAL)/picture.log 2>&1

eco1: $(ECO1_FINAL)/eq_cluster.gds $(ECO1_DB)/slack_compare.txt

# Endpoints outside the patch whose slack fell, by name
$(ECO1_DB)/slack_compare.txt: $(ECO1_DB)/slack_start.txt $(ECO1_DB)/slack_final.txt scripts/eco_slack.py
	python3 scripts/eco_slack.py $(ECO1_DB)

$(ECO1_STAMPS)/slack_final.sha256: $(ECO1_STAMPS)/6_final.sha256 $(ECO1_FLOW)/slack.tcl
$(ECO1_STAMPS)/slack_final.sha256: private ECO1_KEY = $(ECO1_LAYOUT_KEY)

$(ECO1_DB)/slack_final.txt: $(ECO1_DB)/6_final.odb $(ECO1_STAMPS)/slack_final.sha256
	$(call ECO1_SLACK,final,$<)

# The project's own checks on the ECO'd top: flat timing, scan shift, the four-state reset run,
# the bus table and the targets, with the ECO's sign-off views (run its sign-off first)

ECO1_CHECK_ARGS = CHECK_DIR=$(ROOT)/build/checks_eco1 CHECK_TOP_NAME=eq_cluster_eco1 \
  CHECK_TOP_LAYOUT=$(ECO1_FINAL)/eq_cluster.def CHECK_TOP_SYNTH=$(ECO1_NETLIST) \
  CHECK_TOP_CONFIG=signoff/eq_cluster_eco1.toml CHECK_DESIGN_JSON=build/eq_cluster_eco1/src/design.json \
  CHECK_PACKAGE=build/eq_cluster_eco1/src/rtl/eq_pkg.sv

.PHONY: eco1-checks eco1-frozen-list

eco1-checks:
	$(MAKE) --no-print-directory $(ECO1_CHECK_ARGS) -k check-flat check-scan check-xprop check-buses check-targets

# The except list of the ECO's [frozen] table, from the ECO's reports (written into the configuration)
eco1-frozen-list: $(ECO1_FINAL)/eq_cluster.gds
	python3 scripts/eco_frozen.py $(ECO1_DB) $(ECO1_FINAL)/eq_cluster.def --write signoff/eq_cluster_eco1.toml

# The slice is the release's: no change to its inputs since release 1.0, the same DEF, LEF and
# Liberty as a build of release 1.0 (REFERENCE, a build folder), and its GDS equal by layout XOR
ECO1_RELEASE := db545a7
SLICE_REFERENCE ?= $(ROOT)/build/release-1.0
SLICE_VIEWS := final/eq_slice.def abstract/eq_slice.lef abstract/eq_slice_slow.lib abstract/eq_slice_typ.lib \
  abstract/eq_slice_fast.lib

.PHONY: check-slice-unchanged

check-slice-unchanged:
	@inputs=$$(for stamp in build/eq_slice/stamps/*.sha256; do tail -n +2 $$stamp; done | awk '$$1 != "settings" { print $$2 }' \
	  | grep -v '^build/' | sort -u); \
	[ -n "$$inputs" ] || { echo "FAIL slice inputs: no stamps under build/eq_slice/stamps"; exit 1; }; \
	if git diff --quiet $(ECO1_RELEASE) -- $$inputs; then echo "PASS slice inputs: $$(echo $$inputs | wc -w) files as at $(ECO1_RELEASE)"; \
	else echo "FAIL slice inputs: changed since $(ECO1_RELEASE):"; git diff --stat $(ECO1_RELEASE) -- $$inputs; exit 1; fi
	@for view in $(SLICE_VIEWS); do \
	  [ -f build/eq_slice/$$view ] && [ -f $(SLICE_REFERENCE)/eq_slice/$$view ] || { echo "FAIL $$view: missing"; exit 1; }; \
	  here=$$(sha256sum < build/eq_slice/$$view | cut -d' ' -f1); there=$$(sha256sum < $(SLICE_REFERENCE)/eq_slice/$$view | cut -d' ' -f1); \
	  if [ "$$here" = "$$there" ]; then echo "PASS $$view: sha256 $$here"; \
	  else echo "FAIL $$view: sha256 $$here, release 1.0 $$there"; exit 1; fi; \
	done
	@$(PYTHON_EXE) scripts/gds_xor.py build/eq_slice/final/eq_slice.gds $(SLICE_REFERENCE)/eq_slice/final/eq_slice.gds \
	  | tail -n 1 | sed 's/^/layout XOR: /'; exit $${PIPESTATUS[0]}
