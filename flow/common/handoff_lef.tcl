# LEF of a routed level in a session of its own, for a level whose timing views come one corner a
# session without the typical one

read_db $::env(HANDOFF_DB)
set dir $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)
file mkdir $dir
source [file join [file dirname [info script]] abstract_lef.tcl]
