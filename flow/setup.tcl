# Session setup for every stage of the flow

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only power. The platform leaves them without resistance,
# which stops the flow's own drop analysis (PSM-0021), so they get the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Supply pins of the cells that the last stage added, by the power grid's rules
if {[llength [[ord::get_db_block] getGlobalConnects]]} {
  global_connect
}
