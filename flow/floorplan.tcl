# Floorplan: core sized from the scan netlist, macros placed by data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set pitch $::env(BUMP_PITCH)

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

# Core size. The flops are scan flops by now, so the area is the one that
# placement will see; the utilization target counts the macros too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [snap [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}] $site_width]
set core_height [snap [expr {$core_width * $::env(CORE_ASPECT_RATIO)}] $row_height]

# A frozen outline replaces the sized one
if {[info exists ::env(CORE_OUTLINE)] && [llength $::env(CORE_OUTLINE)] == 2} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  set core_width [snap $core_width $site_width]
  set core_height [snap $core_height $row_height]
}

# The die origin stays on the bump grid; the core sits one margin inside.
set core_x0 [snap $::env(CORE_MARGIN) $site_width]
set core_y0 [snap $::env(CORE_MARGIN) $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
utl::info FLW 710 [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.2f%% (target %s%%)." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Macros by master
set staging {}
set parked {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend staging $inst }
    fakeram7_128x64 { lappend parked $inst }
  }
}
set by_name {}
foreach inst $parked { lappend by_name [list [$inst getName] $inst] }
set parked [lmap entry [lsort -dictionary -index 0 $by_name] { lindex $entry 1 }]
set mask {}
set data {}
foreach inst $staging {
  if {[string match *mask* [$inst getName]]} {
    lappend mask [list [$inst getName] $inst]
  } else {
    lappend data [list [$inst getName] $inst]
  }
}
if {[llength $parked] != 4 || [llength $data] != 4 || [llength $mask] != 1} {
  utl::error FLW 711 "Floorplan: expected 4 parked-load, 4 staging data and 1 staging mask SRAMs."
}
set staging [lmap entry [concat [lsort -dictionary -index 0 $data] $mask] { lindex $entry 1 }]

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Parked-load SRAMs: a row near the north edge, one over each lane quarter,
# its pins facing the middle of the block where the picker and the load
# pipeline sit. The row is centred on a bump row if one leaves the
# writeback band above it.
set north_band 8.0
set ram_width [expr {[[[lindex $parked 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $parked 0] getMaster] getHeight] / double($dbu)}]
set row_top [expr {$core_y1 - $north_band}]
set bump_row [expr {floor(($row_top - $ram_height / 2) / $pitch) * $pitch}]
if {$bump_row - $ram_height / 2 > $core_y0 + $core_height / 2} {
  set row_top [expr {$bump_row + $ram_height / 2}]
} else {
  utl::warn FLW 712 "Floorplan: no bump row runs through the parked-load row."
}
set row_y [snap [expr {$row_top - $ram_height}] $row_height]
set quarter [expr {$core_width / 4}]
for {set k 0} {$k < 4} {incr k} {
  set x [snap [expr {$core_x0 + ($k + 0.5) * $quarter - $ram_width / 2}] $site_width]
  place_at [lindex $parked $k] $x $row_y [expr {$k < 2 ? "MY" : "R0"}]
}

# Staging bank near the south edge, west to east: data 0 and 1 facing each
# other across one pin channel, data 2 and 3 across another, then the mask
# SRAM facing data 3's back. Its west end sits just west of a bump column and
# its top just above a bump row, so a VDD and a VSS bump land over it.
set channel 10.0
set back_gap 6.0
set east_band 12.0
set south_band 12.0
set file_width [expr {[[[lindex $staging 0] getMaster] getWidth] / double($dbu)}]
set file_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {5 * $file_width + 3 * $channel + $back_gap}]
set column [expr {floor(($core_x1 - $east_band - $bank_width + 5.0) / $pitch) * $pitch}]
set bank_x [expr {max($column - 5.0, $core_x0 + $core_width / 3)}]
set bump_row [expr {ceil(($core_y0 + $south_band + $file_height - 6.0) / $pitch) * $pitch}]
set bank_y [snap [expr {$bump_row + 6.0 - $file_height}] $row_height]
set offsets [list 0 [expr {$file_width + $channel}] \
  [expr {2 * $file_width + $channel + $back_gap}] \
  [expr {3 * $file_width + 2 * $channel + $back_gap}] \
  [expr {4 * $file_width + 3 * $channel + $back_gap}]]
foreach inst $staging offset $offsets orient {MY R0 MY R0 R0} {
  place_at $inst [snap [expr {$bank_x + $offset}] $site_width] $bank_y $orient
}

source [file join [file dirname [info script]] pins.tcl]
