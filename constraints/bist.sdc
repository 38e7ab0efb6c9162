# Memory BIST mode, at speed
set clk_period 943
set pclk_period 10000
set tck_period 40000
source constraints/clocks.sdc

# BIST runs in normal operation with scan held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The select is static for a whole run, so the collars pass only the engine's
# pipeline registers to the macros.
set_case_analysis 1 [get_pins -of_objects [get_nets bist.bist_sel] -filter "direction == output"]

set clocks_asynchronous 1
source constraints/interfaces.sdc
