# ==========================================================================
# route.tcl    Global-route layer adjustments for tern_sa
# ==========================================================================

# With the platform's flat 0.25, global routing put 41% of M2 and 34% of M3
# to use against 9 to 12% of M5 and M6, and detailed routing met 33,610
# violations on its first pass, most of them end-of-line and short markers
# on M2 among the cell pins. The lower layers are reserved harder, so that
# the longer nets climb to M4 to M7. Set here rather than in FASTROUTE_TCL,
# because the placer reads those values too.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

# Repair after global routing. In R2 and R3 the same exchange nets came out
# of the flow just inside the limits and over them at sign-off (slew 365 ps
# against 320 at SS, load 23.05 fF against 23.04), where the extracted wires
# are longer than the global routes. The repair at this stage therefore aims
# 20% inside the slew limit and 10% inside the load limit.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  10
