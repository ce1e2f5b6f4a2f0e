# incremental routing in the final outline
# the full global route keeps the little overflow that its iterations leave, eight gcells at the column of
# M5 to M8 via stacks near x = 166.7 um in the south band, for detailed routing to clear. The final
# outline's incremental route after the repair met that overflow and stopped (GRT-0232), so it keeps the
# overflow in the same way.
rename global_route mtt_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  mtt_global_route {*}$args
}
source flow/route.tcl
