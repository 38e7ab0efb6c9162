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
