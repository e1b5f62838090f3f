# ============================================================================
# fastroute.tcl: Quinebaug-CRF global-route layers and adjustments
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Capacity adjustments
# ----------------------------------------------------------------------------
# M2 to M4 keep the platform's reserve for pin access. M5 to M7 carry long
# straight wires over the SRAM columns, which hold no pins above M4, and M6
# is the only horizontal layer across the two central columns. Reserving a
# quarter of those tracks there left most of the column crossing overflowed.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5    0.15
set_global_routing_layer_adjustment M6-M7 0.05
