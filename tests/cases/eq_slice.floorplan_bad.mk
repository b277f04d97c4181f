# eq_slice settings with a top routing layer above the slice's, for the floorplan rules' selftest

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/eq_slice/config.mk

export MAX_ROUTING_LAYER = M6
