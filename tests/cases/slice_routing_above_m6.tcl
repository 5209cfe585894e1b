# -----------------------------------------------------------------------------
# slice_routing_above_m6.tcl: slice settings routing one layer too high
# -----------------------------------------------------------------------------

# Read after flow/plog_slice/settings.tcl. The floorplan check must fail
# settings.routing_layers and nothing else.
set max_routing_layer      M7
