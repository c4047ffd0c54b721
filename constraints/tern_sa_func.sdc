# ==========================================================================
# tern_sa_func.sdc    Functional mode constraints for tern_sa
# ==========================================================================

set mode                func
# The core period in ps is the one value in which the speed grades differ
# (Tern-SA architecture plan, section 12.1): 1111 for the 900 MHz grade
# (tern_sa) and 1000 for the 1.0 GHz grade (tern_sa_1ghz). The flow, the sign-off
# modes and the project's scripts pass it as TERN_CORE_PERIOD, and the file
# stops when it is unset or another value.
if {![info exists ::env(TERN_CORE_PERIOD)]} {
  error "tern_sa_func.sdc: TERN_CORE_PERIOD is unset (1111 or 1000 ps)"
}
set core_period         $::env(TERN_CORE_PERIOD)
if {$core_period ni {1111 1000}} {
  error "tern_sa_func.sdc: TERN_CORE_PERIOD is $core_period, not 1111 or 1000 ps"
}
set fabric_period       3333

# The flow reads this file with FLOW_TEST_PINS_FREE set and leaves both
# test pins untied, so that hold repair sees the shift paths too.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  set test_mode_value   0
  set scan_en_value     0
}

set ahb_patterns        {ahb_*}
set typical_only_cells  {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}

# The scan ports get a port budget here (tern_common.sdc, scan ports);
# tern_pair, whose budgets count from the clock port, bounds its own.
set scan_port_share    0.50
# Scan chain 15 holds the fabric flops on hclk (fabric_chain in
# flow/scripts/scan.tcl, which stitches it); its ports are budgeted on
# fabric_clk.
set fabric_scan_chain  15

set core_reset_ports   {rst_n}
set crossings_inside   1
set fabric_reset_ports {hresetn}

source constraints/tern_common.sdc
