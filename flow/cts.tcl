# Clock tree hooks, sourced before and after the tree is built

set block [ord::get_db_block]

# Clock wires run on M5 and above. The platform's average of 51 ohm/um is
# close to M2's, and M5 has 19.
set_wire_rc -clock -layer M5

# Before the tree: take the SRAM clock pins off their clock. Left on, the
# tree builder gives the nine macros a tree of their own, clocked well ahead
# of the registers that talk to them.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set port [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {![get_property [lindex $port 0] is_clock]} continue
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 730 "Clock tree: [llength $::macro_clock_pins] SRAM clock pins held off the tree."
  return
}

# After the tree: each SRAM clock pin joins the nearest leaf of the register
# tree that its old net now feeds.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV)} $master]} {
        # The tree's dummy loads drive nothing
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        set registers 1
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {0 0}
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm name
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    utl::error FLW 731 "Clock tree: net $name of [[$iterm getInst] getName] is gone."
  }
  foreach leaf [leaf_nets $root] {
    lassign [net_driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# Port budgets count from the built tree, so the constraints are read again
# before timing is repaired.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# The platform's don't-use pattern *xp* also bars the HB hold-delay cells.
# Every SRAM input needs 50 ps of hold, and with plain buffers alone repair
# stopped at the resizer's buffer limit (RSZ-0060), so hold repair gets them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
