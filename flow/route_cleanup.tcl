# Clean-up stage of detailed routing, in a session of its own.
#
# The flow's detailed route stops after pass 12 (DETAILED_ROUTE_END_ITERATION)
# and saves 5_2_route.odb, which the Makefile keeps as 5_2_route_pass12.odb.
# This stage routes on from that copy with ROUTE_CLEANUP_THREADS threads: the
# router keeps the wires it finds and starts its passes over, ripping up only
# around violations. Fewer threads bound the memory of the "stubborn tiles"
# passes, which at eight threads grew past the machine's 47 GB in run 12.
# Antenna repair follows, as the stock flow does it after detailed routing,
# and the stage writes 5_2_route.odb for the fill-cell step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pass12.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(ROUTE_CLEANUP_THREADS)

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_cleanup.log \
  -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(ROUTE_CLEANUP_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1]

# The router's report after its last pass lists what is left. With nothing
# left the clean-up route is skipped: on a clean database it would only
# re-run the first pass over the whole die.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set file [open $report]
set left [regexp -all {violation type:} [read $file]]
close $file
puts "Violations left by the route stage ($report): $left"
if { $left > 0 } {
  log_cmd detailed_route {*}$route_args
}

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "Antenna repair rounds after the clean-up route: $antenna_rounds"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
