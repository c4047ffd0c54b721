# ==========================================================================
# hold.tcl    Hold repair with delay cells after global routing
# ==========================================================================

# ORFS sources this hook at the end of the global route stage, after its
# own setup repair. The platform bars every *xp* cell, the HB delay cells
# among them. They are freed for this repair alone, because one HB4xp67
# (34 ps at FF) replaces two or three BUFx2 (13 ps each).
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells

# On R13's databases the routed hold slack came within 7.6 ps below the
# global-route estimate at 99% of 9,693 endpoints
# (runs/2026-12-25-hold-causes.rst), so repair aims 8 ps above zero. The
# ECO takes the few that routing still moves under 5 ps.
set hold_margin 8
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

set_dont_use $delay_cells

# New cells
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
