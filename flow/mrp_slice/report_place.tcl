# Placed slice: timing and Vt mix

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../lib/report.tcl]
load_design 3_place.odb 3_place.sdc

report_placed_timing $::env(REPORTS_DIR)/place_timing.rpt
report_vt_mix
