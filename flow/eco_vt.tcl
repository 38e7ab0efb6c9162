# Final ECO on the routed database: setup repair by threshold-voltage swaps
# alone, which keep every cell's outline, pins and routing obstructions, so
# the routing stays as it is and only timing is read again. Writes 5_route.odb
# of the flow variant "eco".

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Routed parasitics, extracted by flow/eco_extract.tcl in a session of its
# own, read once for each corner (a single read reaches the slow corner only)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_before_eco.spef
}

puts "Before the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns

# A swap must keep the master's shapes on every routing and cut layer; the
# implant layers that tell the flavours apart are no obstacle to a wire.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The SLVT twin of a master, where one exists with the same shapes
set twin_of [dict create]
proc slvt_twin {master_name} {
  if {[dict exists $::twin_of $master_name]} { return [dict get $::twin_of $master_name] }
  set twin ""
  if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
    set old [$::db findMaster $master_name]
    set new [$::db findMaster ${base}_ASAP7_75t_SL]
    if {$new ne "NULL" && [master_shapes $old] eq [master_shapes $new]} {
      set twin ${base}_ASAP7_75t_SL
    }
  }
  dict set ::twin_of $master_name $twin
  return $twin
}

# Clock buffers keep their flavour, so that the tree's skew stays
proc on_clock_tree {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A register path starts at its launching flop's output. The flop's own
# stage is timed from the clock's arrival at its clock pin, on the edge
# that launches it.
proc launch_arrival {pin} {
  set cell [get_cells -of_objects $pin]
  set falling [regexp {^(DFFL|SDFL|DLL)} [get_property $cell ref_name]]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_register_clock]} {
      return [get_property $input [expr {$falling ? "arrival_max_fall" : "arrival_max_rise"}]]
    }
  }
  return ""
}

# Rounds: on the worst path to each endpoint below the margin, the slowest
# stage that can still be swapped becomes SLVT. One stage a path a round
# keeps the count near what the endpoints need.
# Margins are given in ps; paths are searched in the Liberty's time unit.
set setup_margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]
set hold_margin [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]
set max_rounds 60
set swapped [dict create]
set kept [dict create]
proc swap_rounds {} {
  global block setup_margin max_rounds swapped kept
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $paths] == 0} break
    # Points are read off every path before anything else is asked of the
    # timer: a pin's arrival query can rebuild the search and free the paths.
    set records {}
    foreach path $paths {
      set points {}
      foreach point [get_property $path points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
      }
      lappend records $points
    }

    set picks [dict create]
    foreach points $records {
      set best ""
      set best_delay -1
      set previous_arrival ""
      foreach point $points {
        lassign $point pin arrival
        set output [expr {[get_property $pin direction] eq "output"}]
        if {$previous_arrival eq "" && $output} {
          set previous_arrival [launch_arrival $pin]
        }
        if {$previous_arrival ne "" && $output} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set inst_name [$inst getName]
          set delay [expr {$arrival - $previous_arrival}]
          if {$delay > $best_delay && ![dict exists $picks $inst_name]
              && ![dict exists $kept $inst_name]
              && [slvt_twin [[$inst getMaster] getName]] ne "" && ![on_clock_tree $inst]} {
            set best $inst_name
            set best_delay $delay
          }
        }
        set previous_arrival $arrival
      }
      if {$best ne ""} { dict set picks $best 1 }
    }
    if {[dict size $picks] == 0} break
    foreach inst_name [dict keys $picks] {
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      $inst swapMaster [$::db findMaster [slvt_twin $old]]
      dict set swapped $inst_name $old
    }
    utl::info FLW 760 "ECO: round $round, [llength $paths] endpoints below the margin, [dict size $picks] cells swapped to SLVT, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."
  }
}

# A faster stage can break hold on a short path through it. Where a path
# ends below the hold margin and below its slack before the swaps, its
# swaps are taken back and kept out of later rounds, and setup is repaired
# again.
set hold_before [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
  dict set hold_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set reverted 0
for {set pass 1} {$pass <= 3} {incr pass} {
  swap_rounds
  set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set records {}
  foreach path $hold_paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins]
  }
  set taken 0
  foreach record $records {
    lassign $record endpoint slack pins
    if {[dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint]} continue
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set inst_name [$inst getName]
      if {[dict exists $swapped $inst_name]} {
        set old [dict get $swapped $inst_name]
        $inst swapMaster [$::db findMaster $old]
        dict unset swapped $inst_name
        dict set kept $inst_name 1
        utl::info FLW 762 "ECO: $inst_name back to $old for hold at $endpoint."
        incr taken
      }
    }
  }
  incr reverted $taken
  if {$taken == 0} break
}
utl::info FLW 761 "ECO: [dict size $swapped] cells swapped to SLVT, $reverted taken back for hold."

puts "After the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 1

set report [open $::env(REPORTS_DIR)/eco_vt_swaps.rpt w]
puts $report "# instance was now"
foreach inst_name [lsort [dict keys $swapped]] {
  puts $report "$inst_name [dict get $swapped $inst_name] [[[$block findInst $inst_name] getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Result check on the routed parasitics of both corners: setup and hold met,
# no slew or capacitance miss. The database is written either way, and the
# verdict goes to eco_check.rpt for 'make eco' to read.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set failures {}
if {$setup < 0} { lappend failures "setup [format %.2f $setup] ps" }
if {$hold < 0} { lappend failures "hold [format %.2f $hold] ps" }
if {$slews > 0} { lappend failures "$slews slew misses" }
if {$caps > 0} { lappend failures "$caps capacitance misses" }
report_check_types -max_slew -max_capacitance -violators
set check [open $::env(REPORTS_DIR)/eco_check.rpt w]
puts $check "setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slews slew misses, $caps capacitance misses"
puts $check [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
close $check
utl::info FLW 763 "ECO check: [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "PASS"}]."
