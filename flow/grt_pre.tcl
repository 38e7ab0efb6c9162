# Before global routing

# Fanout limit for the repair after global routing. On run 14 the estimate
# read the slew of nets with more than 64 loads 1.34 times low at the fast
# corner in the median and up to 1.91 times, where the 25% slew margin covers
# 1.33: net15109 (80 loads) read 219 ps and routed at 345 ps against
# Liberty's 320. Nets of up to 64 loads stayed within 1.47 of the estimate
# and within the limit (runs/run15.rst).
set_max_fanout 64 [current_design]
