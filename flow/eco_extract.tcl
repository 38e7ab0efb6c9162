# First session of 'make eco': extract the routed database's parasitics to a
# SPEF and report its timing. Extraction rewrites the database's wires in
# memory, after which the detailed router no longer finds their pins ("pin
# not visited", seen on the flow's gcd example), so the ECO itself runs in a
# second session that only reads this SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# ASAP7 has one extraction rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_before_eco.spef

# One read for each corner. Read once, the SPEF reached the slow corner only,
# and run 14's fast corner read net15109's slew as 235 ps where sign-off and
# a read per corner give 345 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_before_eco.spef
}

puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
