# Surroundings, derates and port budgets of one mode, by clock and interface

# Neighbouring units
# A timing view leaves the driver out, since write_timing_model adds its delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# clk: LSU store, load and writeback, north
set lsu_in [get_ports -filter "direction == input" lsu_*]
set lsu_out [get_ports -filter "direction == output" lsu_*]
set_input_delay -max 380 {*}$core $lsu_in
set_input_delay -min 0 {*}$core $lsu_in
set_output_delay -max 380 {*}$core $lsu_out
set_output_delay -min 0 {*}$core $lsu_out

# clk: L2 miss request, south
set l2_req_in [get_ports -filter "direction == input" l2_req_*]
set l2_req_out [get_ports -filter "direction == output" l2_req_*]
set_input_delay -max 470 {*}$core $l2_req_in
set_input_delay -min 0 {*}$core $l2_req_in
set_output_delay -max 470 {*}$core $l2_req_out
set_output_delay -min 0 {*}$core $l2_req_out

# clk: L2 fill, south
set l2_fill_in [get_ports -filter "direction == input" l2_fill_*]
set l2_fill_out [get_ports -filter "direction == output" l2_fill_*]
set_input_delay -max 510 {*}$core $l2_fill_in
set_input_delay -min 0 {*}$core $l2_fill_in
set_output_delay -max 510 {*}$core $l2_fill_out
set_output_delay -min 0 {*}$core $l2_fill_out

# clk: L1 array write, east
set_output_delay -max 330 {*}$core [get_ports l1_wr_*]
set_output_delay -min 0 {*}$core [get_ports l1_wr_*]

# clk: texture bus, in east and out west
set_input_delay -max 425 {*}$core [get_ports tex_in*]
set_input_delay -min 0 {*}$core [get_ports tex_in*]
set_output_delay -max 425 {*}$core [get_ports tex_out*]
set_output_delay -min 0 {*}$core [get_ports tex_out*]

# clk: scan and test controls from the tester, a fifth of the period each way
set test_budget [expr {0.2 * $clk_period}]
set test_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay -max $test_budget {*}$core $test_in
set_input_delay -min 0 {*}$core $test_in
set_output_delay -max $test_budget {*}$core [get_ports scan_out*]
set_output_delay -min 0 {*}$core [get_ports scan_out*]

# pclk: APB, west
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay -max 4000 {*}$apb $apb_in
set_input_delay -min 0 {*}$apb $apb_in
set_output_delay -max 4000 {*}$apb $apb_out
set_output_delay -min 0 {*}$apb $apb_out

# tck: TAP, west. In scan shift the TAP clock runs at 10 ns, so its ports
# keep the same share of the period instead of the functional 16 ns.
set tap_budget [expr {min(16000, 0.4 * $tck_period)}]
set tap_in [get_ports -filter "direction == input" tap_*]
set tap_out [get_ports -filter "direction == output" tap_*]
set_input_delay -max $tap_budget {*}$tap $tap_in
set_input_delay -min 0 {*}$tap $tap_in
set_output_delay -max $tap_budget {*}$tap $tap_out
set_output_delay -min 0 {*}$tap $tap_out

# Resets
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$apb [get_ports presetn]
set_input_delay 0 {*}$tap [get_ports trst_n]

# Each reset is asserted asynchronously and released through its own
# synchronizer, so its path is bounded by one period of its clock and has no
# hold check. In scan the bypass makes it a tester input with the same bound.
# In at-speed capture the tester drives the core reset in step with clk, and
# the bypass takes it straight to the registers' synchronous resets, so it is
# timed like the other tester inputs, hold included: its input delay counts
# from the registers' mean clock arrival, and the setup bound counts the
# capture clock's arrival too. Without that the path lost the whole insertion
# delay (about 400 ps). The flow's constraints keep the hold check as well
# (reset_hold), so that placement and the tree repair it.
if {[info exists reset_in_step] && $reset_in_step} {
  set_max_delay $clk_period -from [get_ports rst_n]
  # The bypass leaves the core reset's own synchronizer unobserved in
  # capture, so the removal check at its flops guards nothing there
  set_false_path -hold -from [get_ports rst_n] -to [get_pins {core_reset.*/RESETN}]
} else {
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  if {![info exists reset_hold] || !$reset_hold} {
    set_false_path -hold -from [get_ports rst_n]
  }
}

# The core reset also drops every ready and outgoing valid through the clear
# of its synchronizer. The partners on those ports are in reset with us, so
# these paths get two core periods less the port's own budget. Timing traces
# them in shift and capture, through the synchronizer's scan bypass; in the
# other modes the bypass is held off and the clear arc is not traced, so the
# bound matches no path there. On run 10's clock-tree database it matches the
# ready and valid outputs (l2_fill_ready first) in shift and capture.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

if {$clocks_asynchronous} {
  # Limits transfer and counter snapshot, APB to core: each request passes a
  # two-flop synchronizer and its data is held until acknowledged, so the data
  # need only arrive within one core period.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Acknowledges and snapshot counts, core to APB: synchronized or held
  # stable behind a synchronized acknowledge, bounded by one APB period.
  set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

  # BIST start request, TAP to core: one synchronized level, bounded by one
  # core period.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # BIST acknowledge and status, core to TAP: the acknowledge is synchronized
  # and the status is held stable while it is high, bounded by one TAP period.
  set_max_delay $tck_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
