# ECO on the routed database: the last setup and hold repairs at both
# corners on extracted parasitics, legalization and the incremental global
# route, saved as 5_3_eco_grt.odb; flow/eco_route.tcl routes it in detail in
# a session of its own. Run by 'make eco', which finishes the result as the
# flow variant "eco".

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Routed parasitics, extracted by flow/eco_extract.tcl in a session of its own
read_spef $::env(RESULTS_DIR)/5_route_before_eco.spef

# Net names equal to an instance name break a Verilog netlist
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 740 "ECO: net $name renamed ${name}_net."
  }
}

# Remember every cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
# Congestion is allowed in the incremental global route. The routed database
# has every net's wires, so the incremental router sees a full grid, and on
# run 13 it stopped with GRT-0116 after 1,511 nets had been touched, where the
# flow's own global route had ended without overflow. Its guides only steer
# the detailed router, which routes the touched nets and whose violations are
# counted below; sign-off's drc judges the result.
# Each call sets the router's options anew, so both carry the flow's
# resistance-aware layer choice (ENABLE_RESISTANCE_AWARE in flow/config.mk).
global_route -start_incremental -allow_congestion -resistance_aware

# Repair reads the extracted parasitics of the routed nets. The resizer would
# otherwise take the global router's trees, which a routed database loaded
# from disk lacks for some pins (RSZ-0074 on the flow's gcd example, also
# after a fresh global route). Setup is repaired by sizing alone, which keeps
# every net and so its extracted parasitics: buffering built those trees,
# and pin swaps crashed in the router's callbacks.
est::set_parasitics_src detailed_routing

# Slew and capacitance first, from the routed wires: run 9 came out of
# routing with up to 387 ps of slew against Liberty's 320. The drivers of the
# nets that miss are sized up (flow/eco_electrical.tcl).
source [file join [file dirname [file normalize [info script]]] eco_electrical.tcl]
eco_size_electrical $::env(REPORTS_DIR)/eco_electrical

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# A master swap keeps its wires where the new master has the old one's
# outline, pins and routing obstructions shape for shape, as a
# threshold-voltage swap has in this library: 334 of the 447 cells that
# setup repair sized on run 9's routed database were such swaps.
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
  # Obstructions on routing and cut layers; the implant layers that tell the
  # threshold voltages apart are no obstacle to a wire
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
proc same_footprint {old new} {
  set db [ord::get_db]
  expr {[master_shapes [$db findMaster $old]] eq [master_shapes [$db findMaster $new]]}
}

# Only new and resized cells move: every other cell is locked while the
# placer legalizes, so that its wires stay ('signoff help closing', ECOs).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set was [dict get $before $name]
  if {$was eq $now || ([lrange $was 1 2] eq [lrange $now 1 2]
      && [same_footprint [lindex $was 0] [lindex $now 0]])} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
utl::info FLW 742 "ECO: [llength $locked] unchanged cells locked for legalization."

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires; a swap to a
# master of the same footprint keeps them. repair_timing drops the wires of
# the nets it edits by itself: on run 9's routed database its hold repair
# left 1,019 more nets without wires for 14 buffers, and the detailed router
# routes every net that has none.
set touched [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 1 2] eq [lrange $now 1 2] && [same_footprint [lindex $was 0] [lindex $now 0]]} {
      incr swapped
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 741 "ECO: $swapped cells swapped in place, [dict size $touched] nets touched, $rewired wires removed."

global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed route starts from this database in a session of its own
# (flow/eco_route.tcl), so that it can be run again without the repair
write_db $::env(RESULTS_DIR)/5_3_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco_grt.sdc
