# Second session of the ECO: detailed routing of the nets that flow/eco.tcl
# left unrouted, antenna repair, fill, and the timing after the ECO on fresh
# parasitics. Writes 5_route.odb of the flow variant "eco".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_grt.odb 5_3_eco_grt.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set block [ord::get_db_block]

# A pin without an access point stops the router (DRT-1231), also on a net
# that the ECO did not touch: run 13's ECO stopped 1.5 minutes into its first
# pass on fills.update_data[33]'s scan-enable pin, whose flop the ECO had
# neither moved nor resized. 'signoff help closing' (ECOs, asap7) gives the
# cure: remove that net's wires too, and route again. The router's messages
# are read back for the pin; any other failure, a pin that can't be found, or
# more than MAX_ATTEMPTS rounds stops the ECO.
set max_attempts 20
proc eco_detailed_route {block attempt max_attempts} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
      -or_seed $::env(OR_SEED) -verbose 1
  } err]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return 1
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    utl::error FLW 743 "ECO: detailed route failed ($err), not on a pin without access point."
  }
  if {$attempt >= $max_attempts} {
    utl::error FLW 744 "ECO: still a pin without access point ($pin) after $attempt routes."
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 745 "ECO: pin $pin of DRT-1231 not found in the database."
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 746 "ECO: $pin has no access point; net [$net getName] unrouted, route $attempt of $max_attempts again."
  return 0
}
set attempt 1
while {![eco_detailed_route $block $attempt $max_attempts]} {
  incr attempt
}
utl::info FLW 747 "ECO: detailed route finished in $attempt round(s)."

if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Timing after the ECO, on fresh parasitics (after the database is written,
# since extraction rewrites its wires in memory)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
