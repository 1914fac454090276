# Placed timing of the top at SS alone, in the func mode, with the lanes by
# their views and parasitics estimated from placement.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/rtu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/rtu_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report
utl::info FLW 9541 "[sta::worst_slack_cmd max] s worst setup slack, report in $report"
