# Worst setup and hold paths by class at a layout stage, from the level's class table
# (make DESIGN=eq_slice path-classes STAGE=4_cts)

CLASSES_DIR ?= $(BUILD)/classes
CLASSES_TABLE ?= $(DESIGN_DIR)/path_classes.tsv
CLASSES_THREADS ?= 4
KNOBS += CLASSES_%

CLASSES_STAGE = $(or $(STAGE),3_place)
CLASSES_REPORT = $(CLASSES_DIR)/$(CLASSES_STAGE).txt

# Routed stages are extracted, earlier ones estimated from placement
CLASSES_PARASITICS = $(if $(filter 5_route 5_2_% 5_3_% 6_% 7_%,$(CLASSES_STAGE)),extracted,placement)

.PHONY: path-classes
path-classes: $(CLASSES_REPORT)

# The database is checked here and is no prerequisite, so that the report never starts a layout.
# The report is rewritten on every call.
$(CLASSES_REPORT): FORCE
	@test -f $(RESULTS)/$(CLASSES_STAGE).odb || \
	  { echo "path-classes: $(RESULTS)/$(CLASSES_STAGE).odb is missing" >&2; exit 1; }
	mkdir -p $(CLASSES_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run NUM_CORES=$(CLASSES_THREADS) LOG_DIR=$(CLASSES_DIR) \
	  RUN_SCRIPT=$(COMMON_DIR)/path_classes.tcl RUN_LOG_NAME_STEM=$(CLASSES_STAGE) \
	  CLASSES_DB=$(RESULTS)/$(CLASSES_STAGE).odb CLASSES_SDC=$(RESULTS)/$(CLASSES_STAGE).sdc \
	  CLASSES_TABLE=$(CLASSES_TABLE) CLASSES_REPORT=$@ CLASSES_PARASITICS=$(CLASSES_PARASITICS) \
	  CLASSES_STAGE=$(CLASSES_STAGE)
	awk -F'\t' 'FNR == NR { if (NF && $$1 !~ /^#/) classes[$$1] = 1; next } \
	  /^error/ { broken = 1 } \
	  /^class / { name = substr($$0, 7) } \
	  /^  setup slow: / { setup[name] = 1 } \
	  /^  hold fast: / { hold[name] = 1 } \
	  END { for (name in classes) if (!(name in setup) || !(name in hold)) { \
	    print "path-classes: $@ has no setup or hold section for class " name > "/dev/stderr"; broken = 1 } \
	    exit broken }' $(CLASSES_TABLE) $@
	cat $@
