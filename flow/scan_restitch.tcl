# Sourced from cts.tcl once the tree is built, before hold repair. In
# placement order most chain neighbours hang on different clock leaves, and
# hold repair put a delay cell on most shift paths (7,444 of run 13's 9,309
# hold cells fed SI pins). Each chain keeps its flops, its ends and its
# lockup latches, and only the order within each clock segment changes.

# scan.tcl for its procs: with every flop swapped and stitched it changes nothing
source [file join [file dirname [info script]] scan.tcl]

# The cell output behind a chain net, past buffers, or empty at a port
proc scan_chain_source {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    dict set ::scan_chain_buffers $inst 1
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Path through the points from start, and to end if given, shortened by 2-opt
proc scan_short_path {points start end} {
  set path [list $start]
  set left $points
  while {[llength $left]} {
    lassign [lindex $path end] x y
    set best 0
    set best_distance ""
    set i 0
    foreach point $left {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  if {$end ne ""} { lappend path $end }

  set xs {}
  set ys {}
  foreach point $path {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set size [llength $path]
  set last [expr {$end eq "" ? $size - 1 : $size - 2}]
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set bx [lindex $xs $i]
        set by [lindex $ys $i]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $size} {
          set dx [lindex $xs [expr {$j + 1}]]
          set dy [lindex $ys [expr {$j + 1}]]
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set improved 1
        }
      }
    }
  }
  set path [lrange $path 1 end]
  if {$end ne ""} { set path [lrange $path 0 end-1] }
  return $path
}

# Units in leaf groups, the leaves in a short tour and the units of each leaf
# nearest first. A unit is a flop with the stages that follow it.
proc scan_leaf_order {units start end} {
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set points {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] unit_x unit_y
      incr x $unit_x
      incr y $unit_y
    }
    lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set order {}
  set here $start
  foreach point [scan_short_path $points $start $end] {
    set members [dict get $groups [lindex $point 2]]
    while {[llength $members]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $members]} {incr i} {
        set distance [scan_distance $here [[lindex $members $i 0] getLocation]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set unit [lindex $members $best]
      lappend order $unit
      set here [[lindex $unit end] getLocation]
      set members [lreplace $members $best $best]
    }
  }
  return $order
}

# Consecutive flops on one clock net
proc scan_shared_leaves {elements} {
  set shared 0
  set pairs 0
  foreach previous [lrange $elements 0 end-1] inst [lrange $elements 1 end] {
    if {![regexp {^SDF} [[$previous getMaster] getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    incr pairs
    if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
  }
  return [list $shared $pairs]
}

# Chain reports, as scan.tcl writes them
proc scan_write_reports {chains suffix} {
  set report [open $::env(REPORTS_DIR)/scan_chains$suffix.rpt w]
  puts $report [format "%-6s %6s %8s  %s" chain flops lockups clocks]
  set order_report [open $::env(REPORTS_DIR)/scan_chains_order$suffix.rpt w]
  puts $order_report "# chain position instance master clock"
  dict for {chain order} $chains {
    set clocks {}
    set flops 0
    set position 0
    foreach inst $order {
      set master [[$inst getMaster] getName]
      set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
      puts $order_report [format "%d %d %s %s %s" $chain $position [$inst getName] $master $clock]
      incr position
      if {[regexp {^DLL} $master]} continue
      incr flops
      if {$clock ni $clocks} { lappend clocks $clock }
    }
    puts $report [format "%-6d %6d %8d  %s" $chain $flops [expr {$position - $flops}] [join $clocks " -> "]]
  }
  close $report
  close $order_report
}

# Chains as stitched, traced back from each scan output
set chain_count $::env(SCAN_CHAINS)
set ::scan_chain_buffers {}
set chain_elements {}
set chain_ends {}
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set driver [scan_chain_source [[$::scan_block findBTerm "scan_out\[$chain\]"] getNet]]
  set gate [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    utl::error FLW 710 "Scan: scan_out\[$chain\] is not driven by its test_mode gate."
  }
  set pin ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [scan_chain_source [$iterm getNet]] ne ""} { set pin $iterm }
  }
  if {$pin eq ""} {
    utl::error FLW 711 "Scan: chain $chain has no flop before its test_mode gate."
  }
  dict set chain_ends $chain $pin

  set elements {}
  set input $pin
  while {1} {
    set driver [scan_chain_source [$input getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
      set input [$inst findITerm SI]
      lappend chain_flops $inst
    } elseif {[regexp {^DLL} $master] && [[$driver getMTerm] getName] eq "Q"} {
      set input [$inst findITerm D]
    } else {
      utl::error FLW 712 "Scan: chain $chain passes through [$inst getName] ($master)."
    }
    set elements [linsert $elements 0 $inst]
  }
  set net [$input getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [scan_driver $net] ne ""} {
    set net [[[[scan_driver $net] getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    utl::error FLW 713 "Scan: chain $chain does not start at scan_in\[$chain\]."
  }
  dict set chain_elements $chain $elements
}
if {[llength $chain_flops] != [llength [lsort -unique $chain_flops]]} {
  utl::error FLW 714 "Scan: a flop sits in two chains."
}
scan_capture_rules $chain_flops

# The placement order, kept beside the new one
scan_write_reports $chain_elements _place

# New order: each clock segment keeps its place between the lockup latches,
# negative-edge flops first, and its units follow the clock leaves from where
# the chain stands to the scan output gate.
set new_elements {}
set shared_before 0
set shared_after 0
set pairs 0
dict for {chain elements} $chain_elements {
  set segments {}
  set latches {}
  set segment {}
  foreach inst $elements {
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      lappend segments $segment
      lappend latches $inst
      set segment {}
    } else {
      lappend segment $inst
    }
  }
  lappend segments $segment

  set here [[[scan_driver [scan_port_net "scan_in\[$chain\]"]] getInst] getLocation]
  set end_point [[[dict get $chain_ends $chain] getInst] getLocation]
  set order {}
  foreach segment $segments latch $latches {
    set units {}
    for {set i 0} {$i < [llength $segment]} {incr i} {
      set unit [list [lindex $segment $i]]
      while {[dict exists $::scan_follower [lindex $unit end]] &&
             [dict get $::scan_follower [lindex $unit end]] eq [lindex $segment [expr {$i + 1}]]} {
        incr i
        lappend unit [lindex $segment $i]
      }
      lappend units $unit
    }
    set falling {}
    set rising {}
    foreach unit $units {
      if {[string match SDFL* [[[lindex $unit 0] getMaster] getName]]} { lappend falling $unit } else { lappend rising $unit }
    }
    set last_segment [expr {$latch eq ""}]
    set groups {}
    foreach group [list $falling $rising] {
      if {[llength $group]} { lappend groups $group }
    }
    set segment_order {}
    foreach group $groups {
      set target ""
      if {$last_segment && $group eq [lindex $groups end]} { set target $end_point }
      foreach unit [scan_leaf_order $group $here $target] {
        lappend segment_order $unit
        set here [[lindex $unit end] getLocation]
      }
    }

    # The chain may not end on a flop that captures from another clock
    if {$last_segment && [dict exists $::scan_foreign [lindex $segment_order end end]]} {
      for {set i [expr {[llength $segment_order] - 2}]} {$i >= 0} {incr i -1} {
        if {![dict exists $::scan_foreign [lindex $segment_order $i end]]} break
      }
      if {$i < 0} {
        utl::error FLW 715 "Scan: every unit of chain $chain ends on a flop that captures from another clock."
      }
      set unit [lindex $segment_order $i]
      set segment_order [linsert [lreplace $segment_order $i $i] end $unit]
    }
    foreach unit $segment_order { lappend order {*}$unit }
    if {$latch ne ""} {
      lappend order $latch
      set here [[lindex $order end-1] getLocation]
    }
  }

  if {[lsort $order] ne [lsort $elements]} {
    utl::error FLW 716 "Scan: chain $chain lost or gained members in the new order."
  }
  lassign [scan_shared_leaves $elements] before count
  lassign [scan_shared_leaves $order] after
  incr shared_before $before
  incr shared_after $after
  incr pairs $count
  dict set new_elements $chain $order
}

# Stitch again. Each lockup latch moves to the flop that now launches into it,
# on that flop's clock net.
dict for {chain order} $new_elements {
  set feed [scan_port_net "scan_in\[$chain\]"]
  set previous ""
  foreach inst $order {
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$previous findITerm CLK] getNet]
      set data_pin [$inst findITerm D]
      $data_pin disconnect
      $data_pin connect $feed
      $inst setLocation {*}[$previous getLocation]
      $inst setPlacementStatus PLACED
      set feed [[$inst findITerm Q] getNet]
    } else {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $feed
      set feed [[$inst findITerm QN] getNet]
    }
    set previous $inst
  }
  set end_pin [dict get $chain_ends $chain]
  $end_pin disconnect
  $end_pin connect $feed
}

# Buffers that repair put on the old shift paths and that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $::scan_chain_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    dict unset ::scan_chain_buffers $inst
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set changed 1
  }
}

# Reports in the new order
scan_write_reports $new_elements ""

utl::info FLW 717 "Scan: chains ordered by clock leaf, $shared_after of $pairs neighbouring flops on one clock net (placement order $shared_before), $removed chain buffers removed."
