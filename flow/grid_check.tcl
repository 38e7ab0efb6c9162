# Every shape of both supply nets must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
