# eq_cluster ECO 1: the release's settings, with the RTL from the patched copy

include $(dir $(lastword $(MAKEFILE_LIST)))../eq_cluster/config.mk

ECO1_SOURCE ?= $(PROJECT_ROOT)/build/eq_cluster_eco1/src
export VERILOG_FILES = $(ECO1_SOURCE)/rtl/eq_pkg.sv \
  $(filter-out $(addprefix $(ECO1_SOURCE)/rtl/,eq_pkg.sv eq_slice% eq_sram%), \
    $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)))
