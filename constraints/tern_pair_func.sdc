# ==========================================================================
# tern_pair_func.sdc    Functional mode constraints for tern_pair
# ==========================================================================

set mode                func
# The core period in ps is the one value in which the speed grades differ
# (Tern-SA architecture plan, section 12.1): 1111 for the 900 MHz grade
# (tern_pair) and 1000 for the 1.0 GHz grade (tern_pair_1ghz). The flow, the sign-off
# modes and the project's scripts pass it as TERN_CORE_PERIOD, and the file
# stops when it is unset or another value.
if {![info exists ::env(TERN_CORE_PERIOD)]} {
  error "tern_pair_func.sdc: TERN_CORE_PERIOD is unset (1111 or 1000 ps)"
}
set core_period         $::env(TERN_CORE_PERIOD)
if {$core_period ni {1111 1000}} {
  error "tern_pair_func.sdc: TERN_CORE_PERIOD is $core_period, not 1111 or 1000 ps"
}
set fabric_period       3333

# The flow reads this file with FLOW_TEST_PINS_FREE set and leaves both
# test pins untied, so that hold repair sees the shift paths too.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  set test_mode_value   0
  set scan_en_value     0
}

set ahb_patterns        {ahb0_* ahb1_*}
set typical_only_cells  {}

set core_reset_ports   {rst0_n rst1_n}
# Flat timing of both levels (scripts/flat_timing.tcl) sets ::flat_netlist:
# the instances' crossings then lie in the netlist that it times.
set crossings_inside   [expr {[info exists ::flat_netlist] && $::flat_netlist}]
set fabric_reset_ports {hresetn0 hresetn1}

source constraints/tern_common.sdc

# The outputs without a budget come from registers inside the instances,
# whose clock-to-output arcs in the views hold the instance's own clock
# latency. -ignore_clock_latency can take off only the top's part of it
# there, while flat timing takes off all of it: at instance1's scan outputs
# the two read up to 291.8 ps apart in T7. These outputs are therefore
# bounded from the clock edge at the port, latency included, to half the
# core period plus the insertion delay that the views may carry, at most
# 350 ps (Tern-SA integration notes, section 4). This replaces the bound
# that tern_common.sdc sets on them.
set_max_delay [expr {0.50 * $core_period + 350}] -to $unbudgeted_outputs

# The cells' Liberty limits reach no pin of the tern_sa views, so the links
# between the instances' south-edge scan pins, top wires of about 54 fF,
# were left unbuffered in T4: 604 ps of slew at instance1's scan input in
# flat timing. The design-wide limit holds the views' pins to the cells'
# 320 ps, so that the flow buffers those wires and sign-off judges them.
set_max_transition 320 [current_design]
