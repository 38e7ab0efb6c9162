# TAP access mode: TAP ports and the TAP to BIST crossing
set clk_period 943
set pclk_period 10000
set tck_period 40000
source constraints/clocks.sdc

# Scan held off; the BIST select is left free, since a run may start or end
# while the TAP is in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set clocks_asynchronous 1
source constraints/interfaces.sdc
