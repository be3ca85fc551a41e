# Top final timing at each corner

# Read the extracted wires into each corner
# The stock report reads them once for all corners, which left fast-corner
# hold a few ps away from sign-off's.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final_post.tcl: no $spef, so the routed top was not extracted"
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Report slack, skew and arrivals
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts [format "Final: %s setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" $scene \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
source $::env(WLR_TOP_FLOW)/clock_report.tcl
