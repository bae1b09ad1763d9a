source [file join [file dirname [info script]] open.tcl]

# GLOBAL ROUTE
# A trial global route of the placement, to see whether the macro channels
# and the logic band route without overflow. The database is not saved.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
