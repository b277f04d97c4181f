# Release 5.0's slice, which release 6.0 keeps file for file

ifndef check_expect_failure
$(error signoff/release50.mk needs signoff/checks.mk included before it)
endif

# runs/release-5.0.sha256 is written by scripts/manifest_sha256.py from release 5.0's hand-off
# (commit 83aa5ef): both levels' databases, final DEF, netlist and GDS, the slice's LEF and Liberty,
# and the top's LEF and Liberty as the hand-off writes them. A GDS row is compared with the dates of
# its headers zeroed, since every run writes its own time there.
RELEASE50_SUMS := $(CHECK_ROOT)/runs/release-5.0.sha256
RELEASE50_CASE := $(CHECK_ROOT)/tests/cases/release50_sha256_changed.txt
RELEASE50_BUILD ?= $(CHECK_ROOT)/build
RELEASE50_SELFTEST ?= $(CHECK_ROOT)/build/release50/selftest

.PHONY: check-release50 check-release50-selftest

release50_compare = python3 $(CHECK_ROOT)/scripts/manifest_sha256.py check $(1) $(RELEASE50_BUILD) $(2)

# The slice after make signoff's layout steps. Release 6.0 lays the top out anew, so the manifest's
# top rows are no longer compared; release 5.1 is rebuilt from its own commit to compare them.
check-release50:
	@$(call release50_compare,$(RELEASE50_SUMS),--level eq_slice)

# The checksums with the one value that tests/cases/release50_sha256_changed.txt gives
RELEASE50_CHANGED = $(shell awk '!/^\#/ && NF == 2 { print $$1 }' $(RELEASE50_CASE))

check-release50-selftest:
	@rm -rf $(RELEASE50_SELFTEST) && mkdir -p $(RELEASE50_SELFTEST)
	@awk 'FNR == NR { if (!/^\#/ && NF == 2) { path = $$1; value = $$2 } next } \
	  !/^\#/ && $$2 == path { sub(/^[0-9a-f]+/, value); changed++ } \
	  { print } \
	  END { if (changed != 1) { print "release50: " path " found " changed + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(RELEASE50_CASE) $(RELEASE50_SUMS) > $(RELEASE50_SELFTEST)/release-5.0.sha256
	@$(call check_expect_failure,$(call release50_compare,$(RELEASE50_SELFTEST)/release-5.0.sha256,--level eq_slice), \
	  $(RELEASE50_SELFTEST)/verdict.txt,release 5.0 comparison,DIFF++$(RELEASE50_CHANGED) rebuild:+FAIL.+1+of+)
