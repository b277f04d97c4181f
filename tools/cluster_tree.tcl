# laypnr settings of eq_cluster ahead of the clock tree (PRE_CTS_TCL)

# The platform's wire values put the clk tree's mean arrival 30 ps (SS) later than extraction
# does, while the axi_clk tree, mostly cells, reads the same either way. The two trees were then
# balanced 80 ps apart. With the extraction rules laypnr's estimates come within 3 ps.
set_extraction_rules_file $::env(RCX_RULES)
