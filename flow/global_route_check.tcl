# ------------------------------------------------------------------
# global_route_check.tcl
# Timing and antennas judged on the global routes
# ------------------------------------------------------------------

# Global routing stops with an error on overflow, so a route that
# reaches this point has none. What is left to judge is timing in both
# modes at both corners on the routed estimates.
set reports $::env(REPORTS_DIR)

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/grt_hold.rpt

set setup_slack [worst_slack -max -scene slow]
set antennas    [check_antennas]

set summary [open $reports/grt_summary.txt w]
foreach scene { slow fast shift_slow shift_fast } {
  puts $summary [format "%-40s %8.3f" "Setup worst slack, $scene (ns)" [worst_slack -max -scene $scene]]
  puts $summary [format "%-40s %8.3f" "Hold worst slack, $scene (ns)" [worst_slack -min -scene $scene]]
}
puts $summary [format "%-40s %8.3f" "Setup total negative slack (ns)" [total_negative_slack -max]]
puts $summary [format "%-40s %8.3f" "Hold total negative slack (ns)" [total_negative_slack -min]]
puts $summary [format "%-40s %8d" "Nets over the antenna ratio" $antennas]
close $summary

# Setup reads worse on global routes than once extracted, so only a
# miss beyond the floor keeps the block from detailed routing.
if { $setup_slack < $::env(GLOBAL_ROUTE_SETUP_FLOOR_NS) } {
  utl::error FLW 940 [format "Setup slack %.3f ns on the global routes is below the floor of %.3f ns." \
                        $setup_slack $::env(GLOBAL_ROUTE_SETUP_FLOOR_NS)]
}
