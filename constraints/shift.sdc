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

# With scan_en held at 1 every scan flop loads SI, so its D input is never
# captured in shift. The crossings' D inputs, fed from another clock's tree,
# are therefore released from hold here. The chains cross clocks through
# lockup latches into SI, and those checks stay.
set scan_flop_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
foreach {launch capture} {pclk clk tck clk clk pclk clk tck pclk tck tck pclk} {
  set_false_path -hold -from [get_clocks $launch] -through $scan_flop_data -to [get_clocks $capture]
}
