# The seam as drawn: two clusters of the hand-off GDS abutted as in a lane

ifndef check_expect_failure
$(error signoff/seam_drawn.mk needs signoff/checks.mk included before it)
endif

SEAM_HANDOFF ?= $(CHECK_ROOT)/build/handoff
SEAM_DRAWN_DIR ?= $(CHECK_ROOT)/build/lane/seam_drawn
SEAM_DRAWN_SELFTEST := $(SEAM_DRAWN_DIR)/selftest
SEAM_DRAWN_CACHE ?= $(SEAM_DRAWN_DIR)/cache
SEAM_DRAWN_DECK ?= $(CHECK_KIT)/drc/asap7.lydrc
SEAM_DRAWN_THREADS ?= $(CHECK_THREADS)
SEAM_DRAWN_TIMEOUT ?= $(CHECK_TIMEOUT)
SEAM_DRAWN_PYTHON := $${PYTHON_EXE:-python3}
SEAM_DRAWN_VIEWS = $(SEAM_HANDOFF)/eq_cluster/eq_cluster

# The deck's reports are kept in SEAM_DRAWN_CACHE by window, deck and KLayout version, so that a
# window the selftest shares with the check runs once. $(1) folder, $(2) further arguments.
seam_drawn = $(SEAM_DRAWN_PYTHON) $(CHECK_ROOT)/scripts/seam_drawn.py check --lef $(SEAM_DRAWN_VIEWS).lef \
  --def $(SEAM_DRAWN_VIEWS).def --gds $(SEAM_DRAWN_VIEWS).gds --deck $(SEAM_DRAWN_DECK) \
  --layer-map $(CHECK_KIT)/KLayout/asap7.lyt --out $(1) --cache $(SEAM_DRAWN_CACHE) \
  --threads $(SEAM_DRAWN_THREADS) --timeout $(SEAM_DRAWN_TIMEOUT) $(2)

.PHONY: check-seam-drawn check-seam-drawn-selftest seam-drawn-selftest-overlap seam-drawn-selftest-gap \
  seam-drawn-selftest-swap seam-drawn-selftest-axi-swap seam-drawn-selftest-unpaired seam-drawn-selftest-missing

check-seam-drawn:
	@rm -rf $(SEAM_DRAWN_DIR)/lane
	@$(call seam_drawn,$(SEAM_DRAWN_DIR)/lane)

# The east cluster one M4 pitch into the west one and 0.012 um away from it, copies of the GDS
# with the labels of overlap_in[3] and overlap_in[4], or of s_axi_wdata[3] and s_axi_wdata[4],
# swapped as the east cluster, a LEF without the east edge's m_axi_rresp[1], and a missing LEF. The
# first two run the deck on their own seam for about nine minutes each, so make -j runs the cases
# side by side.
check-seam-drawn-selftest: seam-drawn-selftest-overlap seam-drawn-selftest-gap seam-drawn-selftest-swap \
  seam-drawn-selftest-axi-swap seam-drawn-selftest-unpaired seam-drawn-selftest-missing

seam-drawn-selftest-overlap:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/overlap && mkdir -p $(SEAM_DRAWN_SELFTEST)
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/overlap,--east-shift=-0.048), \
	  $(SEAM_DRAWN_DIR)/selftest_overlap.txt,seam as drawn,FAIL+outline:+the+dies+overlap+by+0.048+um)

seam-drawn-selftest-gap:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/gap && mkdir -p $(SEAM_DRAWN_SELFTEST)
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/gap,--east-shift=0.012), \
	  $(SEAM_DRAWN_DIR)/selftest_gap.txt,seam as drawn,FAIL+drc:+the+seam+adds+markers FAIL+overlap+bus:+0+of)

seam-drawn-selftest-swap:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/swap $(SEAM_DRAWN_SELFTEST)/swap_views && mkdir -p $(SEAM_DRAWN_SELFTEST)
	@$(SEAM_DRAWN_PYTHON) $(CHECK_ROOT)/scripts/seam_drawn.py swap --gds $(SEAM_DRAWN_VIEWS).gds \
	  --out $(SEAM_DRAWN_SELFTEST)/swap_views/eq_cluster.gds --label 'overlap_in[3]' 'overlap_in[4]'
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/swap, \
	  --east-gds $(SEAM_DRAWN_SELFTEST)/swap_views/eq_cluster.gds),$(SEAM_DRAWN_DIR)/selftest_swap.txt,seam as drawn, \
	  FAIL+overlap+bit+3:+overlap_out.3.+of+the+west+die+touches+overlap_in.4. \
	  FAIL+overlap+bit+4:+overlap_out.4.+of+the+west+die+touches+overlap_in.3.)

seam-drawn-selftest-axi-swap:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/axi_swap $(SEAM_DRAWN_SELFTEST)/axi_swap_views && mkdir -p $(SEAM_DRAWN_SELFTEST)
	@$(SEAM_DRAWN_PYTHON) $(CHECK_ROOT)/scripts/seam_drawn.py swap --gds $(SEAM_DRAWN_VIEWS).gds \
	  --out $(SEAM_DRAWN_SELFTEST)/axi_swap_views/eq_cluster.gds --label 's_axi_wdata[3]' 's_axi_wdata[4]'
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/axi_swap, \
	  --east-gds $(SEAM_DRAWN_SELFTEST)/axi_swap_views/eq_cluster.gds),$(SEAM_DRAWN_DIR)/selftest_axi_swap.txt, \
	  seam as drawn,FAIL+AXI+bit+m_axi_wdata.3.:+m_axi_wdata.3.+of+the+west+die+touches+s_axi_wdata.4. \
	  FAIL+AXI+bit+m_axi_wdata.4.:+m_axi_wdata.4.+of+the+west+die+touches+s_axi_wdata.3. FAIL+AXI+bits:+109+of+111)

seam-drawn-selftest-unpaired:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/unpaired && mkdir -p $(SEAM_DRAWN_SELFTEST)/unpaired
	@awk '$$1 == "PIN" && $$2 == "m_axi_rresp[1]" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "m_axi_rresp[1]" \
	  { skip = 0 }' $(SEAM_DRAWN_VIEWS).lef > $(SEAM_DRAWN_SELFTEST)/unpaired/eq_cluster.lef
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/unpaired/lane, \
	  --lef $(SEAM_DRAWN_SELFTEST)/unpaired/eq_cluster.lef),$(SEAM_DRAWN_DIR)/selftest_unpaired.txt,seam as drawn, \
	  FAIL+edge+partners:+west+edge+pins+without+a+partner+on+the+east+edge+.1.:+s_axi_rresp.1.$$)

seam-drawn-selftest-missing:
	@rm -rf $(SEAM_DRAWN_SELFTEST)/missing && mkdir -p $(SEAM_DRAWN_SELFTEST)
	@$(call check_expect_failure,$(call seam_drawn,$(SEAM_DRAWN_SELFTEST)/missing, \
	  --lef $(SEAM_DRAWN_SELFTEST)/missing/eq_cluster.lef),$(SEAM_DRAWN_DIR)/selftest_missing.txt,seam as drawn, \
	  FAIL+seam+as+drawn:+missing+input)
