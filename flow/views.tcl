# Hand-off views of the routed block, written by 'make views'

if {![llength $::env(LIBERTY)]} {
  error "views: no Liberty files given"
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source flow/setup.tcl

set design [[ord::get_db_block] getName]
set views $::env(VIEWS)
set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
  # Constraints of one mode as read, driving cells included
  set mode $::env(MODE)
  read_spef $views/$design.spef
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc
} elseif {[info exists ::env(CORNER)]} {
  # Timing model of the one corner loaded
  set corner $::env(CORNER)
  read_spef $views/$design.spef
  set ::timing_view 1
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} else {
  # Parasitics. ASAP7 has one extraction rule set, so one SPEF serves both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$design.spef
  read_spef $views/$design.spef

  # Netlist without fill, tap and decap cells
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {![llength $signals]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The writer blocks every layer over the whole outline and gives the
  # supplies only their M9 pins. The top reaches the block's grid on M8 and
  # M9, which carry nothing else here, so those layers are opened and the M8
  # straps join the supply pins.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [dict create]
  foreach net_name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    if {![llength $rects]} {
      error "views: no M8 straps on $net_name"
    }
    dict set straps $net_name $rects
  }
  set file [open $views/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set pin ""
  set in_obstructions 0
  set skip 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^  OBS} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    } elseif {[regexp {^  END} $line]} {
      set skip 0
    } elseif {[dict exists $straps $pin] && [regexp {^      LAYER M9 ;} $line]} {
      lappend edited "      LAYER M8 ;" {*}[dict get $straps $pin]
      dict unset straps $pin
    }
    if {!$skip} {
      lappend edited $line
    }
  }
  if {[dict size $straps]} {
    error "views: no M9 port for [dict keys $straps] in the abstract"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $edited "\n"]
  close $file
}
