# Flow settings that break the floorplan targets: a square core and signals up to M9
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCAN_CHAINS = 16
export BUMP_PITCH = 50
