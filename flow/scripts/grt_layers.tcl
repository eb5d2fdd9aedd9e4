# ============================================================================
# grt_layers.tcl             Global-route capacity by layer (partition, top)
# ============================================================================

# Sourced ahead of global routing (PRE_GLOBAL_ROUTE_TCL), after placement,
# so that the placer keeps the platform's flat adjustment.
#
# Run s7 routed with the platform's 0.25 on every layer. Its global route
# used M2 to M6 at 33.7, 36.8, 34.7, 14.9 and 24.0%, and the first
# detailed-route iteration left 27,570 violations: 16,411 on M2, 7,238 on
# M3, 2,450 on M4, 462 on M5 and 82 on M6 (eolKeepOut, recheck and shorts
# at pin access among the densest cells). M2 carries the cells' pin access
# and the rails' vias, M5 was used least. The reserve therefore rises on
# M2 and M3 and falls on M5 and M6, which moves wires up and leaves room
# for pin access at the bottom. The total capacity stays near run s7's.
set adjustments {
  M2 0.50
  M3 0.35
  M4 0.25
  M5 0.10
  M6 0.10
}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
  utl::info FLW 990 "global-route adjustment $adjustment on $layer"
}
