# Scan shift mode
set clk_period 10000
set pclk_period 10000
set tck_period 10000
source constraints/clocks.sdc

# Shift through the chains; the resets follow their ports through the bypass
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester runs all three clocks from one 100 MHz source in one phase, so
# they are timed together and the lockup latches cover the chain crossings.
set clocks_asynchronous 0
source constraints/interfaces.sdc

# Crossings' D inputs in shift
set scan_flop_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
foreach {launch capture} {pclk clk clk pclk tck clk clk tck} {
  set clocked [dict create]
  foreach pin [all_registers -clock [get_clocks $capture] -edge_triggered -data_pins] {
    dict set clocked [get_full_name $pin] 1
  }
  set data {}
  foreach pin $scan_flop_data {
    if {[dict exists $clocked [get_full_name $pin]]} { lappend data $pin }
  }
  # With scan_en held at 1 every scan flop loads SI and never captures D, so
  # a D input that another clock's tree feeds needs no hold check in shift.
  # The chains cross clocks through lockup latches into SI, and those stay.
  set_false_path -hold -from [get_clocks $launch] -to $data
}
