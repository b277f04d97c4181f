# Release 3.1 rebuilt from its own commit, the start of each level's drop-in frozen check

ifndef check_expect_failure
$(error signoff/release31.mk needs signoff/checks.mk included before it)
endif

# Release 3.1 is commit ced4ee4. Its files are built in build/release31/source with the commit's own
# Makefile: the slice and the top through their spare stages, then ECO 2 on the top. The final DEF
# of release 3.1 is build/eq_slice/final/eq_slice.def in that tree for the slice and
# build/eq_cluster_eco2/final/eq_cluster.def for the top.
RELEASE31_COMMIT ?= ced4ee4
RELEASE31_FULL := $(shell git -C $(CHECK_ROOT) rev-parse -q --verify '$(RELEASE31_COMMIT)^{commit}' 2>/dev/null)
RELEASE31_DIR := $(CHECK_ROOT)/build/release31
RELEASE31_SOURCE := $(RELEASE31_DIR)/source
RELEASE31_SUMS := $(CHECK_ROOT)/runs/release-3.1.sha256
RELEASE31_CASE := $(CHECK_ROOT)/tests/cases/release31_sha256_changed.txt

# The layout repeats byte for byte only at the thread count it was built with, so every step runs
# at the release's 8 threads whatever NUM_CORES says.
RELEASE31_THREADS := 8
release31_make = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE31_SOURCE) --no-print-directory \
  NUM_CORES=$(RELEASE31_THREADS)

.PHONY: release31-reference check-release31-rebuild check-release31-rebuild-selftest release31-unknown-commit

RELEASE31_BUILT := $(if $(RELEASE31_FULL),$(RELEASE31_DIR)/$(RELEASE31_FULL).built,release31-unknown-commit)

release31-reference: $(RELEASE31_BUILT)

release31-unknown-commit:
	@echo "release 3.1: $(RELEASE31_COMMIT) is no commit of this repository"; exit 1

$(RELEASE31_DIR)/%.built:
	rm -rf $(RELEASE31_SOURCE) $(RELEASE31_DIR)/*.built && mkdir -p $(RELEASE31_SOURCE)
	git -C $(CHECK_ROOT) archive $* | tar -x -C $(RELEASE31_SOURCE)
	$(release31_make) DESIGN=eq_slice synth place cts route final views gds spare spare-gds spare-views \
	  > $(RELEASE31_DIR)/eq_slice.log 2>&1
	$(release31_make) DESIGN=eq_cluster synth place cts route final gds eco eco-gds spare spare-gds \
	  > $(RELEASE31_DIR)/eq_cluster.log 2>&1
	$(release31_make) eco2-source eco2-synth eco2 > $(RELEASE31_DIR)/eco2.log 2>&1
	touch $@

# Databases and final files of the rebuild against the sha256 of release 3.1's hand-off
# (runs/release-3.1.sha256, written by scripts/manifest_sha256.py)
release31_compare = python3 $(CHECK_ROOT)/scripts/manifest_sha256.py check $(1) $(RELEASE31_SOURCE)/build \
  --commit $(RELEASE31_FULL)

check-release31-rebuild: $(RELEASE31_BUILT)
	@$(call release31_compare,$(RELEASE31_SUMS))

# The checksums with the one value that tests/cases/release31_sha256_changed.txt gives
RELEASE31_SELFTEST := $(RELEASE31_DIR)/selftest
RELEASE31_CHANGED = $(shell awk '!/^\#/ && NF == 2 { print $$1 }' $(RELEASE31_CASE))

check-release31-rebuild-selftest: $(RELEASE31_BUILT)
	@rm -rf $(RELEASE31_SELFTEST) && mkdir -p $(RELEASE31_SELFTEST)
	@awk 'FNR == NR { if (!/^\#/ && NF == 2) { path = $$1; value = $$2 } next } \
	  $$2 == path { $$0 = value "  " path; changed++ } \
	  { print } \
	  END { if (changed != 1) { print "release31: " path " found " changed + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(RELEASE31_CASE) $(RELEASE31_SUMS) > $(RELEASE31_SELFTEST)/release-3.1.sha256
	@$(call check_expect_failure,$(call release31_compare,$(RELEASE31_SELFTEST)/release-3.1.sha256), \
	  $(RELEASE31_SELFTEST)/verdict.txt,rebuild comparison,DIFF++$(RELEASE31_CHANGED) rebuild:+FAIL)
