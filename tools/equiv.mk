# Equivalence of the last netlist that CI builds with the RTL, by eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(CI_DIR)/3_3_place_gp.equiv.v
EQUIV_WALL_S ?= 1200
EQUIV_CLOCKS := clk

# Synthesis maps flops to RVT alone, but the layout's timing repair may take a flop to another
# threshold, so the proof reads every threshold's flops.
EQUIV_LIBS := $(filter-out $(SRAM_LIB),$(SYNTH_LIBS)) \
  $(foreach vt,LVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(SRAM_LIB)

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = [$(subst $(space),$(comma) ,$(strip $(1)))]

# The reference comes from the RTL without the scan outputs, which the netlist copy lacks too.
# scan_en is held low, so the chains themselves go unchecked. A design with several clocks would
# also need control_rule: off, which leaves glitches and crossings to the sign-off.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $(DESIGN)
verilog_design2_top: $(DESIGN)
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: $(call equiv_list,$(EQUIV_CLOCKS))
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(NUM_CORES)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with the inputs one level below. Only a proof passes: exit 2 (no answer, or the
# budget ran out) fails like a difference.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --threads $(NUM_CORES) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(abspath $(RTL_FILES)) 2>&1 | tee $(EQUIV_DIR)/ref.log
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && timeout $$(($(EQUIV_WALL_S) + 300)) $(EQCHECK) --config job.yaml \
	  2>&1 | tee run.log
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/run.log
