# Scan insertion by odb. Sourced before the floorplan, it turns every plain
# flop into its scan twin; sourced after global placement, it stitches the
# chains in placement order. The stock scan_replace fails on this kit. Once
# the clock tree is built, scan_restitch.tcl orders each chain again by
# clock leaf with the procs below.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_clock_of {}

proc scan_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc scan_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc scan_clock_source {net} {
  set start [$net getName]
  if {[dict exists $::scan_clock_of $start]} { return [dict get $::scan_clock_of $start] }
  set source ""
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  dict set ::scan_clock_of $start $source
  return $source
}

# A flop and the later stages that it alone feeds
proc scan_run {inst} {
  set run [list $inst]
  while {[dict exists $::scan_follower $inst]} {
    set inst [dict get $::scan_follower $inst]
    lappend run $inst
  }
  return $run
}

proc scan_domain {inst} {
  scan_clock_source [[$inst findITerm CLK] getNet]
}

# Registers in the fan-in of an input pin, a few gates deep
proc scan_fanin_registers {iterm depth} {
  set driver [scan_driver [$iterm getNet]]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  if {[scan_is_flop $inst]} { return [list $inst] }
  if {$depth == 0} { return {} }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend found {*}[scan_fanin_registers $input [expr {$depth - 1}]] }
  }
  return $found
}

# Registers fed by an output pin, a few gates deep
proc scan_fanout_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[scan_is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[scan_fanout_registers $output [expr {$depth - 1}]] }
      }
    }
  }
  return [lsort -unique $found]
}

# Flops that capture from another clock, and the second stage that follows
# each first stage
proc scan_capture_rules {flops} {
  set ::scan_follower {}
  set ::scan_foreign {}
  foreach inst $flops {
    set clock [scan_domain $inst]
    set captures 0
    foreach source [scan_fanin_registers [$inst findITerm D] 3] {
      if {[scan_domain $source] ne $clock} { set captures 1 }
    }
    if {!$captures} continue
    dict set ::scan_foreign $inst 1
    set next [scan_fanout_registers [$inst findITerm QN] 2]
    if {[llength $next] != 1} continue
    set next [lindex $next 0]
    if {$next eq $inst || [scan_domain $next] ne $clock || ![regexp {^SDF} [[$next getMaster] getName]]} continue
    if {$next in [dict values $::scan_follower] || $inst in [scan_run $next]} continue
    dict set ::scan_follower $inst $next
  }
}

# The net that a port reaches past the flow's port buffer, if it has one
proc scan_port_net {name} {
  set net [[$::scan_block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Swap plain flops for scan flops, keeping names and flavour
set swapped 0
foreach inst [$::scan_block getInsts] {
  if {![regexp {^DFF([HL])QN(x[123])(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
  set twin [$::scan_db findMaster "SDF$edge$drive$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $::scan_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  incr swapped
}
if {$swapped} {
  utl::info FLW 700 "Scan: $swapped flops swapped for scan flops."
}

# Stitching waits for placement and happens once
set flops {}
foreach inst [$::scan_block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq "NULL"} {
    lappend flops $inst
  }
}
set placed [expr {[llength $flops] && [[lindex $flops 0] isPlaced]}]
if {!$placed} return

# Clock domains, traced to the ports
set domains {}
foreach inst $flops {
  set clock [scan_domain $inst]
  if {$clock eq ""} {
    utl::error FLW 701 "Scan: [$inst getName] has no clock from a port."
  }
  dict lappend domains $clock $inst
}

# A first stage that only feeds a second stage is followed by it in the
# chain, and no chain ends on a flop that captures from another clock.
scan_capture_rules $flops
set foreign $::scan_foreign
set followed [dict values $::scan_follower]

# Chain lengths, equal within one flop
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  lappend lengths [expr {$count / $chains + ($i < $count % $chains)}]
}

# Order: small domains first, each led by its negative-edge flops, then the
# core clock in horizontal bands of one chain each. Each band runs east along
# its lower half and back west along its upper half, so both chain ends sit by
# the scan ports on the west edge.
set order {}
set sizes {}
dict for {clock members} $domains { lappend sizes [list $clock [llength $members]] }
set by_size [lsort -integer -index 1 $sizes]
set main [lindex $by_size end 0]
foreach entry [lrange $by_size 0 end-1] {
  set members [dict get $domains [lindex $entry 0]]
  set falling {}
  set rising {}
  foreach inst $members {
    if {$inst in $followed} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
  }
  foreach inst [concat $falling $rising] {
    lappend order {*}[scan_run $inst]
  }
}

set units {}
foreach inst [dict get $domains $main] {
  if {$inst in $followed} continue
  lassign [$inst getLocation] x y
  lappend units [list $inst $x $y [llength [scan_run $inst]]]
}
set units [lsort -integer -index 2 $units]
set band {}
set filled [llength $order]
set target [lindex $lengths 0]
set next_chain 1
foreach unit $units {
  lappend band $unit
  incr filled [lindex $unit 3]
  if {$filled < $target && $unit ne [lindex $units end]} continue
  set band [lsort -integer -index 2 $band]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  foreach entry [concat $outward $back] {
    lappend order {*}[scan_run [lindex $entry 0]]
  }
  set band {}
  if {$next_chain < $chains} {
    incr target [lindex $lengths $next_chain]
    incr next_chain
  }
}

if {[llength $order] != $count || [llength [lsort -unique $order]] != $count} {
  utl::error FLW 707 "Scan: ordered [llength $order] of $count scan flops."
}

# Cut the order into chains, moving a cut back past a captured flop
set cuts {0}
set position 0
foreach length [lrange $lengths 0 end-1] {
  incr position $length
  set cut $position
  while {[dict exists $foreign [lindex $order [expr {$cut - 1}]]]} { incr cut -1 }
  lappend cuts $cut
}
lappend cuts [llength $order]
set made {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend made [expr {[lindex $cuts [expr {$chain + 1}]] - [lindex $cuts $chain]}]
}
set longest [tcl::mathfunc::max {*}$made]
if {[tcl::mathfunc::min {*}$made] < 0.99 * $longest} {
  utl::error FLW 705 "Scan: chain lengths $made differ by more than 1%."
}
if {[dict exists $foreign [lindex $order end]]} {
  utl::error FLW 702 "Scan: the last chain would end on [[lindex $order end] getName], which captures from another clock."
}

# Stitch, with a lockup latch on the launching clock at every change of clock
set scan_enable [scan_port_net scan_en]
set test_mode [scan_port_net test_mode]
set latch_master [$::scan_db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$::scan_db findMaster AND2x2_ASAP7_75t_L]
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups clocks]
set order_report [open $::env(REPORTS_DIR)/scan_chains_order.rpt w]
puts $order_report "# chain position instance master clock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set feed [scan_port_net "scan_in\[$chain\]"]
  set previous ""
  set clocks {}
  set lockups 0
  set position 0
  foreach inst $members {
    set clock [scan_domain $inst]
    if {$previous ne "" && [scan_domain $previous] ne $clock} {
      set latch [odb::dbInst_create $::scan_block $latch_master "scan_lockup_${chain}_$lockups"]
      puts $order_report [format "%d %d %s %s %s" $chain $position [$latch getName] \
        [$latch_master getName] [scan_domain $previous]]
      incr position
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $::scan_block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $feed
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect $scan_enable
    puts $order_report [format "%d %d %s %s %s" $chain $position [$inst getName] [[$inst getMaster] getName] $clock]
    incr position
    set feed [[$inst findITerm QN] getNet]
    if {$clock ni $clocks} { lappend clocks $clock }
    set previous $inst
  }

  # The RTL ties each scan output low. The chain end takes the tie's place
  # through an AND with test_mode, so the output stays low in normal operation.
  set port_net [[$::scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $port_net]
  set sink [$::scan_block findBTerm "scan_out\[$chain\]"]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set driver [scan_driver [$sink getNet]]
  }
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 703 "Scan: scan_out\[$chain\] is not tied low in the netlist."
  }
  set gate [odb::dbInst_create $::scan_block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $feed
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $::scan_block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  $sink disconnect
  $sink connect $gated
  set tie [$driver getInst]
  if {[llength [[$driver getNet] getITerms]] + [llength [[$driver getNet] getBTerms]] == 1} {
    set tie_net [$driver getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  incr latches $lockups
  puts $report [format "%-6d %6d %8d  %s" $chain [llength $members] $lockups [join $clocks " -> "]]
}
close $report
close $order_report

# The flow buffers the ports before placement, when the scan ports are still
# unread or tied off, so each gets its port buffer here, at its pin.
proc scan_port_buffer {port master} {
  set net [$port getNet]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $::scan_block $master "${name}_buffer"]
  set inner [odb::dbNet_create $::scan_block "${name}_buffered"]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set core [$::scan_block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffer_master [$::scan_db findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$::scan_block findBTerm "scan_in\[$chain\]"]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    scan_port_buffer $port $buffer_master
    incr port_buffers
  }
  set port [$::scan_block findBTerm "scan_out\[$chain\]"]
  set driver [scan_driver [$port getNet]]
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    scan_port_buffer $port $buffer_master
    incr port_buffers
  }
}
utl::info FLW 708 "Scan: $port_buffers port buffers added."
global_connect
utl::info FLW 704 "Scan: [llength $order] flops in $chains chains, $latches lockup latches."

# The chains bring new paths, which must be constrained like the rest
check_setup -verbose
utl::info FLW 706 "Scan: constraints checked after stitching."
