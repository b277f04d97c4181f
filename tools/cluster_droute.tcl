# laypnr steps of eq_cluster after detailed routing (POST_DETAIL_ROUTE_TCL)

# Extraction takes the resistance of a cut from its technology layer, which the kit's LEF leaves
# at zero. The values are those of the platform's setRC.tcl, in ohms, as the sign-off extracts.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Setup and hold on the extracted routes, with a few ps in hand for the sign-off's own extraction
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
repair_routed_timing -all_gains -setup_margin 5 -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"
