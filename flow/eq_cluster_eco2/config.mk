# eq_cluster ECO 2: the release's settings, with the RTL from the patched copy

include $(dir $(lastword $(MAKEFILE_LIST)))../eq_cluster/config.mk

ECO2_SOURCE ?= $(PROJECT_ROOT)/build/eq_cluster_eco2/src
export VERILOG_FILES = $(ECO2_SOURCE)/rtl/eq_pkg.sv \
  $(filter-out $(addprefix $(ECO2_SOURCE)/rtl/,eq_pkg.sv eq_slice% eq_sram%), \
    $(sort $(wildcard $(ECO2_SOURCE)/rtl/*.sv)))
