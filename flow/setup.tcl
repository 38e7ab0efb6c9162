# Session setup for every stage of the flow

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal layers take the capacitance that extraction gave run 13's routed
# wires, 6 to 18% above the platform's on M2 to M4, M6 and M7. The global
# route's estimate had read its worst paths' nets 21% light, and run 13 lost
# 82 ps of setup in routing (runs/global_route_correlation.rst).
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.914E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.544E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.149E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.660E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.038E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.720E-01

# M8 and M9 carry only power. The platform leaves them without resistance,
# which stops the flow's own drop analysis (PSM-0021), so they get the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Supply pins of the cells that the last stage added, by the power grid's rules
if {[llength [[ord::get_db_block] getGlobalConnects]]} {
  global_connect
}
