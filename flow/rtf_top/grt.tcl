# OVERFLOW
# The first pass keeps going where it cannot clear the overflow (GLOBAL_ROUTE_ARGS), but the stock
# stage's incremental passes after repair stop on it, so they are told to allow it as well.
rename global_route global_route_stock
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
