# ==========================================================================
# tern_sa_func.sdc    Functional mode constraints for tern_sa
# ==========================================================================

set mode                func
set core_period         1111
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
