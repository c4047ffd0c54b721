# ==========================================================================
# placement_report.tcl    Slack and congestion of a placed floorplan
# ==========================================================================
#
#   ODB=build/tern_sa/results/asap7/tern_sa/base/3_3_place_gp.odb OUT=build/placement \
#     openroad -no_init -no_splash -threads 4 -exit scripts/placement_report.tcl
#
# Run inside the flow's environment (make -f $FLOW_HOME/Makefile ... run
# RUN_SCRIPT=...), which gives the slow corner's libraries and the platform.

set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "PLACEMENT_REPORT FAIL: $message"
  exit 1
}

if {![file exists $::env(ODB)]} {
  fail "no database at $::env(ODB)"
}

# ------------------------------------------------------------- Design --

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# The test pins are tied as in sign-off, and the scan flops and clock gates
# of the database are timed with the SDC's derates and uncertainty.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
read_sdc $::env(TERN_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -------------------------------------------------------------- Timing --

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
puts [format "setup_wns_ps %.1f" [expr {$setup_wns * 1e12}]]
puts [format "setup_tns_ps %.1f" [expr {$setup_tns * 1e12}]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format end > $out/setup_end.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt

# ---------------------------------------------------------- Congestion --

set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal M2-M7 -clock M2-M7

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_db $out/routed_estimate.odb
