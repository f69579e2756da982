# Scan timing in the flow. Sign-off holds scan_en and test_mode by case analysis in each mode, so the
# shift paths are seen only in the shift mode. The flow repairs with one set of constraints: it frees
# the two ports, so that the scan data inputs are timed and get hold repair, and excludes the ports'
# own transitions, which no mode times.
proc free_scan_ports {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports {scan_en test_mode}]
}
