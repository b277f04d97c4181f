# Spare cells of each level's final DEF against the level's mix (flow/LEVEL/spare_mix.tsv)

# The kit, the folders and the selftest's macro come from the own checks.
ifndef check_expect_failure
$(error signoff/spares.mk needs signoff/checks.mk included before it)
endif

# An ECO's DEF goes in place of the level's, with its table of spares in use (SPARE_USED_LEVEL, see
# signoff/checks.mk), for example SPARE_TOP_DEF=build/eq_cluster_eco2/final/eq_cluster.def.
SPARE_SLICE_DEF ?= $(CHECK_ROOT)/build/eq_slice/final/eq_slice.def
SPARE_TOP_DEF ?= $(CHECK_ROOT)/build/eq_cluster/final/eq_cluster.def
SPARE_DIR := $(CHECK_DIR)/spares

.PHONY: spare-report spare-report-selftest spare-report-used-selftest

# $(1) level, $(2) DEF, $(3) further LEFs, $(4) stem of the report and the table of distances, $(5) a
# table of spares in use in place of the level's
spare_report = python3 $(CHECK_ROOT)/scripts/spare_report.py --level $(1) --def $(2) \
  --mix $(CHECK_ROOT)/flow/$(1)/spare_mix.tsv --lef $(CHECK_CELL_LEFS) $(3) --kit $(CHECK_KIT) \
  --output $(4).txt --distances $(4).distances.tsv $(if $(5),--used $(5),$(call check_spare_used,$(1)))

spare-report:
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(call spare_report,eq_slice,$(SPARE_SLICE_DEF),,$(SPARE_DIR)/eq_slice) || status=1; \
	$(call spare_report,eq_cluster,$(SPARE_TOP_DEF),$(CHECK_SLICE_ABSTRACT)/eq_slice.lef,$(SPARE_DIR)/eq_cluster) \
	  || status=1; \
	exit $$status

# Copies of the slice with its groups in one corner, and with a spare input on a scan enable, a
# spare output on a functional net and one row of the mix gone
SPARE_SELFTEST := $(CHECK_SELFTEST)/spares

spare-report-selftest: $(if $(SPARE_USED_eq_cluster),spare-report-used-selftest)
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@python3 $(CHECK_ROOT)/scripts/spare_fault.py $(CHECK_ROOT)/tests/cases/spare_fault.txt $(SPARE_SLICE_DEF) \
	  $(SPARE_SELFTEST)
	@$(call check_expect_failure,$(call spare_report,eq_slice,$(SPARE_SELFTEST)/far.def,,$(SPARE_SELFTEST)/far), \
	  $(SPARE_SELFTEST)/far.verdict.txt,spare report,FAIL+reach+eq_slice:+farthest)
	@$(call check_expect_failure,$(call spare_report,eq_slice,$(SPARE_SELFTEST)/broken.def,,$(SPARE_SELFTEST)/broken), \
	  $(SPARE_SELFTEST)/broken.verdict.txt,spare report,FAIL+mix+eq_slice:+missing+entirely:+xnor2 \
	  FAIL+groups+eq_slice FAIL+outputs+eq_slice FAIL+ties+eq_slice FAIL+clock+and+scan+eq_slice)

# Copies of the top's DEF and table of spares in use (an ECO's, such as ECO 2's) with a spare flop
# in use left out of the table, a tied spare flop put into it, a group that the ECO used short of a
# spare that it did not use, and every group in one corner. spare-report-selftest runs them too
# when the top has a table.
SPARE_USED_SELFTEST := $(CHECK_SELFTEST)/spares_used
spare_used_case = $(call check_expect_failure,$(call spare_report,eq_cluster,$(SPARE_USED_SELFTEST)/$(1).def, \
  $(CHECK_SLICE_ABSTRACT)/eq_slice.lef,$(SPARE_USED_SELFTEST)/$(1),$(SPARE_USED_SELFTEST)/$(1).tsv), \
  $(SPARE_USED_SELFTEST)/$(1).verdict.txt,spare report,$(2))

spare-report-used-selftest:
	@[ -n "$(SPARE_USED_eq_cluster)" ] || { echo "selftest: the spares in use need SPARE_USED_eq_cluster"; exit 1; }
	@rm -rf $(SPARE_USED_SELFTEST) && mkdir -p $(SPARE_USED_SELFTEST)
	@python3 $(CHECK_ROOT)/scripts/spare_fault.py $(CHECK_ROOT)/tests/cases/spare_used_fault.txt $(SPARE_TOP_DEF) \
	  $(SPARE_USED_SELFTEST) $(call check_spare_table,eq_cluster)
	@$(call spare_used_case,unlisted,FAIL+ties+eq_cluster:+spare_g[0-9]*_dff_[0-9]*+CLK \
	  FAIL+outputs+eq_cluster:+spare_g[0-9]*_dff_[0-9]*+QN+drives FAIL+clock+and+scan+eq_cluster PASS+used+eq_cluster)
	@$(call spare_used_case,listed,FAIL+used+eq_cluster:+spare_g[0-9]*_dff_[0-9]*+CLK+is+still+tied PASS+ties+eq_cluster)
	@$(call spare_used_case,short,FAIL+groups+eq_cluster:+15+of+16+groups+complete,+incomplete:+g[0-9]*+(xor2+0+of+1))
	@$(call spare_used_case,far,FAIL+reach+eq_cluster:+farthest PASS+used+eq_cluster)
