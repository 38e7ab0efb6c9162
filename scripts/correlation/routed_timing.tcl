# Run 13's routed database with its extracted parasitics, timed as the
# flow's final report did
# (make -f ORFS ... FLOW_VARIANT=corr run RUN_SCRIPT=scripts/correlation/routed_timing.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
source [file dirname [info script]]/timing_dump.tcl
set_propagated_clock [all_clocks]

read_spef $::env(RESULTS_DIR)/../eco/5_route_before_eco.spef
dump_setup routed
