# Routing readiness

# Count the edges over capacity
# The incremental pass changes no route and writes the congestion of the final global route. Its
# capacity is the one left after the layer adjustments, which keep 10 to 25% of each layer for detailed
# routing. An edge one track into that reserve still has free tracks, and the compact outline of
# revision C, which left one such edge at every density from 0.62 to 0.68, routed with no violation
# (run record Revision C closure). Such edges are listed and passed, and an edge two or more tracks
# into the reserve stops the flow. A report line that cannot be read stops it too.
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion_report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
set overflow 0
set into_reserve 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set lines [split [read $report] "\n"]
  close $report
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match {violation type:*} [lindex $lines $index]]} continue
    set comment ""
    foreach line [lrange $lines [expr {$index + 1}] [expr {$index + 3}]] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        set comment $line
        break
      }
    }
    if {$comment eq ""} {
      utl::error FLW 33 "route_readiness: cannot read the edge after '[lindex $lines $index]'"
    }
    if {$usage - $capacity <= 1} {
      incr into_reserve
      puts "route_readiness: one track into the reserve, [string trim $comment]"
    } else {
      incr overflow
    }
  }
}
puts "route_readiness: $overflow gcell edges over their routing capacity, $into_reserve one track into the reserve"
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
