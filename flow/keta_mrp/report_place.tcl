# Placed top: timing at each corner and Vt mix

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../lib/report.tcl]
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] wire_rc.tcl]

report_placed_timing $::env(REPORTS_DIR)/place_timing.rpt
foreach corner {WC BC} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 1
}
report_vt_mix
report_design_area
