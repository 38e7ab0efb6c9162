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
}
