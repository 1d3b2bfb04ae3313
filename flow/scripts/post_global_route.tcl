# Routing readiness

# Count the edges over capacity
# The incremental pass changes no route and writes the congestion of the final global route.
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion_report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[string match {violation type:*} $line]} {
      incr overflow
    }
  }
  close $report
}
puts "route_readiness: $overflow gcell edges over their routing capacity"
if {$overflow > 0} {
  utl::error FLW 32 "route_readiness: global routing left overflow, so detailed routing is not started"
}

# Stop ahead of detailed routing on a far setup miss
# Detailed routing takes most of the run and gains only tens of picoseconds, so a layout whose worst
# setup slack after global routing is below the limit goes back to an earlier stage instead. The limit is
# a share of the core_clk period (ROUTE_SETUP_LIMIT_PCT, -5 by default).
set limit_pct -5
if {[info exists ::env(ROUTE_SETUP_LIMIT_PCT)] && $::env(ROUTE_SETUP_LIMIT_PCT) ne ""} {
  set limit_pct $::env(ROUTE_SETUP_LIMIT_PCT)
}
set period [get_property [get_clocks core_clk] period]
set limit [expr {$period * $limit_pct / 100.0}]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "route_readiness: worst setup slack %.1f ps, limit %.1f ps (%s%% of %.0f ps)" \
  $setup $limit $limit_pct $period]
puts [format "route_readiness: worst hold slack %.1f ps" $hold]
if {$setup < $limit} {
  report_checks -path_delay max -digits 1
  utl::error FLW 31 "route_readiness: setup misses by more than the limit, so detailed routing is not started"
}
