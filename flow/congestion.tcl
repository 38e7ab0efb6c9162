# Global routing of a placed database in a scratch session, for its congestion
# report and a DEF to draw: DATABASE=... OUT=... openroad -exit flow/congestion.tcl

read_db $::env(DATABASE)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source /opt/orfs/flow/platforms/asap7/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(OUT)/congestion.rpt
write_def $::env(OUT)/routed_globally.def
