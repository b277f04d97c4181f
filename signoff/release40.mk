# Release 4.0's slice, which the next release reuses file for file under a new top

ifndef check_expect_failure
$(error signoff/release40.mk needs signoff/checks.mk included before it)
endif

# runs/release-4.0.sha256 is written by scripts/manifest_sha256.py from release 4.0's hand-off
# (commit d1275b7). Its slice rows are both databases, the final DEF, netlist and GDS, and the
# abstract's LEF and Liberty. The GDS row is compared with the dates of its headers zeroed, since
# every run writes its own time there.
RELEASE40_SUMS := $(CHECK_ROOT)/runs/release-4.0.sha256
RELEASE40_CASE := $(CHECK_ROOT)/tests/cases/release40_slice_sha256_changed.txt
RELEASE40_BUILD ?= $(CHECK_ROOT)/build
RELEASE40_SELFTEST ?= $(CHECK_ROOT)/build/release40/selftest

.PHONY: check-slice-release40 check-slice-release40-selftest

release40_compare = python3 $(CHECK_ROOT)/scripts/manifest_sha256.py check $(1) $(RELEASE40_BUILD) --level eq_slice

check-slice-release40:
	@$(call release40_compare,$(RELEASE40_SUMS))

# The checksums with the one value that tests/cases/release40_slice_sha256_changed.txt gives
RELEASE40_CHANGED = $(shell awk '!/^\#/ && NF == 2 { print $$1 }' $(RELEASE40_CASE))

check-slice-release40-selftest:
	@rm -rf $(RELEASE40_SELFTEST) && mkdir -p $(RELEASE40_SELFTEST)
	@awk 'FNR == NR { if (!/^\#/ && NF == 2) { path = $$1; value = $$2 } next } \
	  !/^\#/ && $$2 == path { sub(/^[0-9a-f]+/, value); changed++ } \
	  { print } \
	  END { if (changed != 1) { print "release40: " path " found " changed + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(RELEASE40_CASE) $(RELEASE40_SUMS) > $(RELEASE40_SELFTEST)/release-4.0.sha256
	@$(call check_expect_failure,$(call release40_compare,$(RELEASE40_SELFTEST)/release-4.0.sha256), \
	  $(RELEASE40_SELFTEST)/verdict.txt,slice comparison,DIFF++$(RELEASE40_CHANGED) rebuild:+FAIL.+1+of+)
