# Constraints for placement and repair: functional clocks with every test
# control free, so that shift and capture paths get hold repair too
set clk_period 943
set pclk_period 10000
set tck_period 40000
source constraints/clocks.sdc

# The core reset keeps its hold check, which capture mode times through the
# reset bypass
set clocks_asynchronous 1
set reset_hold 1
source constraints/interfaces.sdc

# The test controls change only while the clocks run at the shift rate, so
# their paths get the shift period instead of the core period; their hold
# checks stay.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
