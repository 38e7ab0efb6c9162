# Setup timing dumps shared by the correlation sessions

proc dump_setup { stem } {
  set out $::env(RESULTS_DIR)/$stem
  report_worst_slack -max -digits 2
  report_tns -max -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 250 -format end -digits 2 > ${out}_endpoints.rpt
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin net} -format json -digits 3 > ${out}_paths.json
}
