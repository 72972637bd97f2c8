# =============================================================================
# global_route.tcl  layer capacity for global and detailed routing
# =============================================================================

# Metal2 keeps most of its room for pin access, since crowding it slows the
# detailed router. Placement ran at a flat 0.3, which this stage replaces.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The repair after global routing is followed by the removal of the one-load
# buffer chains it left (rebuffer_chains.tcl) and one more repair. The stock
# script calls repair_timing_helper once, so it is wrapped here.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[info commands ::htd_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::htd_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::htd_stock_repair_timing_helper {*}$args
    if {[::htd_rebuffer_chains] > 0} {
      estimate_parasitics -global_routing
      ::htd_stock_repair_timing_helper {*}$args
    }
  }
}
