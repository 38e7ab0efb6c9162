# Power grid: M1 rails up to M8 and M9 straps under the bump array

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# The bumps sit on a checkerboard of the bump pitch from the die origin, VDD
# where the row and column numbers add up even. M8 and M9 carry VDD and VSS
# straps in pairs, eight pairs to the bump pitch, so every bump pad (16 um)
# lies over two or three straps of its own net and the straps repeat with the
# bump grid. The straps are as wide as the deck allows (2 um), with the 1 um
# that wide metal needs between them: M9 has 0.4 ohm a square, and with
# 1.6 um straps at a fifth of the pitch the drop between bumps alone was
# larger than the limit.
set strap_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
set strap_width 2.0
set pair_spacing [expr {$strap_pitch / 2 - $strap_width}]
set first_x [expr {ceil(($core_x0 + $strap_width) / $strap_pitch) * $strap_pitch + $strap_pitch / 4}]
set first_y [expr {ceil(($core_y0 + $strap_width) / $strap_pitch) * $strap_pitch + $strap_pitch / 4}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The SRAMs draw about 8 mW each through M4 bars that only the M5 straps
# crossing them can reach, so M5 is wide. It is wide rather than dense
# because every M5 strap brings a via stack from the rails through M3 and M4,
# and at a 2.7 um pitch those stacks crowded the SRAM channels for the global
# router. M6 carries nearly half its tracks in signal wiring, M7 little, so M6
# keeps its pitch and M7 takes the extra metal.
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset [expr {$first_y - $core_y0}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset [expr {$first_x - $core_x0}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}

# The stacks from the rails to M5 take two cuts a level. With the full arrays
# (11 cuts on V2, 8 on V3) their M3 pads were 0.39 um wide, eleven M3 tracks,
# and every one of the 81 violations left after run 12's tenth detailed-route
# pass was a signal wire on M3 against such a pad (runs/run13.rst). In the grid
# trial on run 12's clock-tree database, with the same stand-in power for both,
# two cuts left the worst drop at 13.2 mV on VDD and raised it from 15.6 to
# 15.7 mV on VSS.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 and between V7 cuts, and pdngen's default
# arrays leave 34; V8 arrays at their default break the GDS wires check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_128x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

