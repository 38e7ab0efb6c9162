# Functional mode
set clk_period 943
set pclk_period 10000
set tck_period 40000
source constraints/clocks.sdc

# Scan and test logic held off in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The collars pass the core's own accesses; the bist mode times the BIST side.
set_case_analysis 0 [get_pins -of_objects [get_nets bist.bist_sel] -filter "direction == output"]

set clocks_asynchronous 1
source constraints/interfaces.sdc
