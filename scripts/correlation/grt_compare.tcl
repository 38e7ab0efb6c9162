# The routed worst endpoints and paths (worst_paths.tcl from worst_paths.py)
# timed on run 13's global-route database, with the flow's layer figures
# and then with corrected_rc.tcl from fit_layers.py (or TRIAL_rc.tcl with
# RC_TRIAL=TRIAL)
# (make -f ORFS ... FLOW_VARIANT=corr run RUN_SCRIPT=scripts/correlation/grt_compare.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_1_grt.odb ../base/5_1_grt.sdc
source [file dirname [info script]]/timing_dump.tcl
source $::env(RESULTS_DIR)/worst_paths.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Object names carry brackets, which patterns read as wildcards. A macro's
# bus pin keeps its own brackets, so only the instance part is escaped then.
proc pin_or_port { name } {
  set instance [file dirname $name]
  set escaped [string map {[ \\[ ] \\]} $name]
  set candidates [list $escaped "[string map {[ \\[ ] \\]} $instance]/[file tail $name]" \
    "[string map {[ \\[ ] \\] / \\/} $instance]/[file tail $name]"]
  foreach pattern $candidates {
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 1 } {
      return $pins
    }
  }
  set cells [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
  foreach pin [get_pins -quiet -of_objects $cells] {
    if { [get_full_name $pin] == $name } {
      return $pin
    }
  }
  return [get_ports -quiet $escaped]
}

proc dump_paths { stem } {
  set out $::env(RESULTS_DIR)/$stem
  file delete ${out}_through.json
  foreach path $::worst_paths {
    set arguments [list -from [pin_or_port [lindex $path 0]]]
    foreach pin [lrange $path 1 end-1] {
      lappend arguments -through [pin_or_port $pin]
    }
    lappend arguments -to [pin_or_port [lindex $path end]]
    if { [catch { report_checks -path_delay max -scenes slow {*}$arguments \
      -fields {slew capacitance fanout input_pin net} -format json -digits 3 >> ${out}_through.json }] } {
      puts "no path at $stem through [llength $path] pins to [lindex $path end]"
    }
  }
  set endpoints {}
  foreach name $::worst_endpoints {
    set endpoint [pin_or_port $name]
    if { [llength $endpoint] } {
      lappend endpoints $endpoint
    } else {
      puts "endpoint not found: $name"
    }
  }
  report_checks -path_delay max -scenes slow -to $endpoints -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 2 > ${out}_worst100.rpt
}

dump_paths grt

# Wire of the path nets as the estimate sees it
set path_nets {}
foreach path $worst_paths {
  foreach name $path {
    set pin [pin_or_port $name]
    if { [llength [get_pins -quiet $pin]] && [get_property $pin direction] == "output" } {
      lappend path_nets [get_nets -of_objects $pin]
    }
  }
}
foreach net [lsort -unique $path_nets] {
  report_net -digits 4 [get_full_name $net] >> $::env(RESULTS_DIR)/grt_path_nets.rpt
}

# Layer figures to try, and the name their reports go under
set trial corrected
if { [info exists ::env(RC_TRIAL)] } {
  set trial $::env(RC_TRIAL)
}
source $::env(RESULTS_DIR)/${trial}_rc.tcl
estimate_parasitics -global_routing
dump_setup grt_$trial
dump_paths grt_$trial
