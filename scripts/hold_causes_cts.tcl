# ==========================================================================
# hold_causes_cts.tcl    Release 1.0 tree stage kept before hold repair
# ==========================================================================

# The tree stage of release 1.0 repaired setup and hold in one call. Given
# as POST_CTS_TCL in a checkout of 1.0, this hook runs the setup part of
# that call as the flow did, keeps the database and ends the stage.
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  orfs_write_db $::env(RESULTS_DIR)/4_0_prehold.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_0_prehold.sdc
  exit 0
}

source flow/scripts/cts.tcl
