# Pins by interface: each edge faces the unit on that side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# Port bits by bus name, lowest index first
set ::bus_bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    dict lappend ::bus_bits $bus [list $index $name]
  } else {
    dict lappend ::bus_bits $name [list 0 $name]
  }
}

proc bits {bus {first ""} {last ""}} {
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $::bus_bits $bus]] {
    lassign $entry index name
    if {$first eq "" || ($index >= $first && $index <= $last)} { lappend names $name }
  }
  return $names
}

# Pins spread evenly over a stretch of one edge, each on its layer's track;
# with two layers they alternate.
proc pin_row {names edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    dict set tracks $layer [list [expr {[lindex $lines 0] / double($dbu)}] \
      [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}] \
      [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]]
  }
  set depth 0.24
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $tracks $layer] origin pitch wire
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]; set size [list $wire $depth] }
      south { set location [list $along [expr {$depth / 2}]]; set size [list $wire $depth] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]; set size [list $depth $wire] }
      west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $wire] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# North: writeback lanes 0 to 31 west to east on M5, each with its lane-valid
# and one tag bit; valid and replay in the middle
set writeback {}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend writeback {*}[bits lsu_wb_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend writeback {*}[bits lsu_wb_lane_valid $lane $lane] {*}[bits lsu_wb_tag $lane $lane]
  if {$lane == 15} { lappend writeback lsu_wb_valid lsu_wb_replay }
}
pin_row $writeback north $x0 [expr {$x0 + $width}] M5

# North: loads then stores over the middle half on M7. Load lane groups run
# west to east like the parked-load SRAMs that hold them; store byte groups
# run west to east like the staging SRAMs, which lie to the east.
set requests [list lsu_ld_valid lsu_ld_ready {*}[bits lsu_ld_line] {*}[bits lsu_ld_sector] \
  {*}[bits lsu_ld_size] lsu_ld_signed {*}[bits lsu_ld_tag]]
for {set group 0} {$group < 4} {incr group} {
  lappend requests {*}[bits lsu_ld_lane_valid [expr {8 * $group}] [expr {8 * $group + 7}]]
  lappend requests {*}[bits lsu_ld_offset [expr {40 * $group}] [expr {40 * $group + 39}]]
}
lappend requests lsu_st_valid lsu_st_ready lsu_st_idle {*}[bits lsu_st_line] {*}[bits lsu_st_sector]
for {set group 0} {$group < 4} {incr group} {
  lappend requests {*}[bits lsu_st_data [expr {64 * $group}] [expr {64 * $group + 63}]]
  lappend requests {*}[bits lsu_st_mask [expr {8 * $group}] [expr {8 * $group + 7}]]
}
pin_row $requests north [expr {$x0 + $width / 4}] [expr {$x0 + 3 * $width / 4}] M7

# South: miss requests over the west half on M5
set misses [list l2_req_valid l2_req_ready {*}[bits l2_req_id] {*}[bits l2_req_sector] {*}[bits l2_req_line]]
pin_row $misses south [expr {$x0 + 0.1 * $width}] [expr {$x0 + 0.4 * $width}] M5

# South: fills under the staging bank on M5, each byte group under the SRAM
# that stages it and the control just west of the bank
set data_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && ![string match *mask* [$inst getName]]} {
    lappend data_files [list [$inst getName] $inst]
  }
}
set data_files [lmap entry [lsort -dictionary -index 0 $data_files] { lindex $entry 1 }]
set bank_west [expr {[[[lindex $data_files 0] getBBox] xMin] / double($dbu)}]
set control [list l2_fill_valid l2_fill_ready {*}[bits l2_fill_id] {*}[bits l2_fill_sector]]
pin_row $control south [expr {$bank_west - 8}] [expr {$bank_west - 1}] M5
for {set group 0} {$group < 4} {incr group} {
  set box [[lindex $data_files $group] getBBox]
  pin_row [bits l2_fill_data [expr {64 * $group}] [expr {64 * $group + 63}]] south \
    [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box xMax] / double($dbu) + 2}] M5
}

# East: texture bus in over the upper half, L1 writes over the lower half,
# on M4 and M6 alternately
pin_row [bits tex_in] east [expr {$y0 + 0.5 * $height}] [expr {$y0 + $height - 2}] {M4 M6}
set writes [list l1_wr_valid l1_wr_fill {*}[bits l1_wr_line] {*}[bits l1_wr_sector]]
for {set byte 0} {$byte < 32} {incr byte} {
  lappend writes {*}[bits l1_wr_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend writes {*}[bits l1_wr_byte_en $byte $byte] {*}[bits l1_wr_dirty $byte $byte]
}
pin_row $writes east [expr {$y0 + 2}] [expr {$y0 + 0.46 * $height}] {M4 M6}

# West: texture bus out at the bottom beside its second stage, then the core
# clock, TAP, APB and test ports going north
pin_row [bits tex_out] west [expr {$y0 + 2}] [expr {$y0 + 0.46 * $height}] {M4 M6}
pin_row {clk rst_n} west [expr {$y0 + 0.47 * $height}] [expr {$y0 + 0.51 * $height}] {M4 M6}
pin_row {tck trst_n tap_tms tap_tdi tap_tdo} west [expr {$y0 + 0.52 * $height}] [expr {$y0 + 0.58 * $height}] {M4 M6}
set apb [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr] {*}[bits apb_pwdata] \
  {*}[bits apb_prdata] apb_pready apb_pslverr]
pin_row $apb west [expr {$y0 + 0.60 * $height}] [expr {$y0 + 0.76 * $height}] {M4 M6}
set test {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_row $test west [expr {$y0 + 0.78 * $height}] [expr {$y0 + 0.94 * $height}] {M4 M6}

# Every port must have its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 720 "Pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]."
}
