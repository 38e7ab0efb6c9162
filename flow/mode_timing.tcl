# Timing of a placed database in one mode at the slow corner, with
# placement parasitics: DATABASE=... MODE=func openroad -exit flow/mode_timing.tcl
# Set TREE=1 for a database with its clock tree built.

set kit /opt/orfs/flow/platforms/asap7
set ::env(PLATFORM_DIR) $kit
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
read_db $::env(DATABASE)
source flow/setup.tcl
set ::clock_tree_built [info exists ::env(TREE)]
read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement

puts "mode $::env(MODE)"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format end
report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 1
