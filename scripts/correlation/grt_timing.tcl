# Run 13's global-route database timed as the flow's global route stage did
# (make -f ORFS ... FLOW_VARIANT=corr run RUN_SCRIPT=scripts/correlation/grt_timing.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_1_grt.odb ../base/5_1_grt.sdc
source [file dirname [info script]]/timing_dump.tcl
set_propagated_clock [all_clocks]

# The database keeps no global routes, so the stage's own guides are read
# back to give the estimate its routes.
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "estimate without guides: $message"
  read_guides ../base/route.guide
  estimate_parasitics -global_routing
}
catch { report_layer_rc -corner slow }

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/grt_estimate.spef
write_global_route_segments $::env(RESULTS_DIR)/grt_segments.txt
dump_setup grt
