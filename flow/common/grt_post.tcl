# Summary of the global route: overflow, and timing on its parasitics at the corners of the
# session, for the decision to route in detail

set summary_path $::env(BSAR_BUILD)/$::env(DESIGN_NAME)/reports/grt_summary.txt
file mkdir [file dirname $summary_path]

# The flow routes once, then again after each repair; the last report tells what detailed routing
# gets. Its capacities are those left after the platform's 25% reserve on every layer, rounded
# down, so an edge over them may still have free tracks. An edge counts as short of tracks only if
# its usage exceeds the most tracks that its reported capacity can stand for. Both counts are
# kept, and the flow stops on the second.
set reserve 0.25
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {![file exists $congestion]} {
  set congestion $::global_route_congestion_report
}
set overflow 0
set short 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    incr overflow
    if {$usage > ($capacity + 1) / (1.0 - $reserve)} {
      incr short
    }
  }
  close $report
}

set summary [open $summary_path w]
puts $summary "overflow_reserve $overflow"
puts $summary "overflow $short"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 5 -digits 1 > [file dirname $summary_path]/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file dirname $summary_path]/grt_hold.rpt
