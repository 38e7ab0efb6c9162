# Slew and capacitance misses of a routed database, read on its extracted
# parasitics, mended by sizing each missing net's driver up one step a round.
# Sourced by flow/eco.tcl. repair_design cannot serve there: on a routed
# database loaded from disk it builds its trees from global routes, which
# some nets lack (RSZ-0074 on run 9's routed database), and a new buffer's
# net would have no extracted parasitics. Sizing keeps every net as it is.

# Pins over their slew or capacitance limit, from the timer's own report
proc eco_electrical_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $f
  return [lsort -unique $pins]
}

# The next larger drive of the same cell and threshold voltage that the flow
# may use, or "" if there is none. ASAP7 names a cell FUNCxN[f]_ASAP7_75t_VT.
proc eco_next_size {master_name} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master_name -> base drive suffix vt]} {
    return ""
  }
  set best ""
  set best_key ""
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> b d s v]} continue
    if {$b ne $base || $v ne $vt} continue
    set skip 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    set key [expr {$d * 2 + ($s eq "f")}]
    if {$key <= $drive * 2 + ($suffix eq "f")} continue
    if {$best eq "" || $key < $best_key} {
      set best $name
      set best_key $key
    }
  }
  return $best
}

proc eco_size_electrical {report_stem {rounds 4}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [eco_electrical_violators ${report_stem}_$round.rpt]
    if {![llength $pins]} {
      utl::info FLW 745 "ECO: round $round, no slew or capacitance miss."
      return 0
    }
    set drivers [dict create]
    set unfound 0
    foreach pin $pins {
      set found [get_pins -quiet $pin]
      if {![llength $found]} {
        incr unfound
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $found] \
                        -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        dict set drivers [$inst getName] $inst
      }
    }
    set sized 0
    set stuck 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set next [eco_next_size $master]
      if {$next eq "" || [catch {replace_cell $name $next}]} {
        incr stuck
        continue
      }
      incr sized
    }
    utl::info FLW 744 "ECO: round $round, [llength $pins] pins over their limit ($unfound not found by name), $sized drivers sized up, $stuck at their largest size."
    if {!$sized} break
  }
  set left [llength [eco_electrical_violators ${report_stem}_end.rpt]]
  utl::info FLW 746 "ECO: $left pins still over their slew or capacitance limit."
  return $left
}
