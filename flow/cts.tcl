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

# After the tree: each SRAM gets a clock buffer of its own, driven from the
# net above the register leaf nearest to its clock pins. Hung on the leaf
# itself, the macro's two 25 fF pins at the end of a long wire slowed the
# clock edge of the leaf's registers to 96 ps at typical (run 9, against
# 60 ps), and the macro was clocked late against the registers that read it.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A point 3 um off the macro edge nearest to the pin, outside the 2 um halo,
# in database units
proc beside_macro {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  set step [expr {3 * $dbu}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

set sram_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm name
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}
# BUFx16f: behind a BUFx12 the macros' 50 fF came out up to 27 ps after the
# registers on the leaves beside them, behind a BUFx16f within 16 ps
set sram_buffer_cell BUFx16f_ASAP7_75t_L
set count 0
dict for {macro entries} $sram_pins {
  lassign [lindex $entries 0] iterm name
  lassign [$iterm getAvgXY] found x y
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    utl::error FLW 731 "Clock tree: net $name of $macro is gone."
  }
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[[net_driver $best] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_cell] sram_clock_buffer_$count]
  set clock_net [odb::dbNet_create $block sram_clock_net_$count]
  $clock_net setSigType [$parent getSigType]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  lassign [beside_macro $iterm] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr count
  utl::info FLW 734 "Clock tree: $macro clocked by its own buffer beside the leaf [$best getName]."
}
global_connect

# Scan chains by clock leaf, before any hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# The tree as built, with the SRAMs on it, for work on the steps below
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Port budgets count from the built tree, so the constraints are read again
# before timing is repaired.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Clock gates: the tree builder gives the gates' clock pins a short tree of
# their own, so gated registers were clocked up to 196 ps ahead of the rest
# (run 8). Each early gate gets clock buffers ahead of its clock pin until its
# registers' mean arrival is within half a buffer of the free registers' mean.
proc gated_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  lappend gates [list $inst $sinks]
  foreach pin $sinks { dict set gated $pin 1 }
}
set free {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set name [get_full_name $pin]
  if {[dict exists $gated $name]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend free $name
}
set free_mean [mean_arrival $free]
utl::info FLW 732 "Clock tree: [llength $free] free registers, mean arrival [format %.1f $free_mean] ps; [llength $gates] clock gates."

set step_cell BUFx4_ASAP7_75t_L
foreach entry $gates {
  lassign $entry inst sinks
  set name [$inst getName]
  set before [mean_arrival $sinks]
  if {$before eq ""} continue
  set mean $before
  set added 0
  while {$added < 24} {
    set clock_pin [get_pins $name/CLK]
    set pin_arrival [get_property $clock_pin arrival_max_rise]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $step_cell -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay_net
    estimate_parasitics -placement
    set step [expr {[get_property $clock_pin arrival_max_rise] - $pin_arrival}]
    set next [mean_arrival $sinks]
    incr added
    if {abs($free_mean - $next) >= abs($free_mean - $mean)} {
      # The last buffer overshot: take it out again
      set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      set buffered [[$buffer findITerm Y] getNet]
      [$inst findITerm CLK] connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      estimate_parasitics -placement
      incr added -1
      break
    }
    set mean $next
    if {$free_mean - $mean < $step / 2} break
  }
  utl::info FLW 733 [format "Clock tree: %s, %d registers, mean arrival %.1f to %.1f ps with %d buffers." \
    $name [llength $sinks] $before [mean_arrival $sinks] $added]
}

# The platform's don't-use pattern *xp* also bars the HB hold-delay cells.
# Every SRAM input needs 50 ps of hold, and with plain buffers alone repair
# stopped at the resizer's buffer limit (RSZ-0060), so hold repair gets them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# Cells that repair added above get their supply pins here too, so that the
# saved database is whole
global_connect
