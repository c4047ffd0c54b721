# ==========================================================================
# tern_pair_shift.sdc    Scan shift mode constraints for tern_pair
# ==========================================================================

set mode                shift
set core_period         10000
set fabric_period       10000
set test_mode_value     1
set scan_en_value       1

set ahb_patterns        {ahb0_* ahb1_*}
set typical_only_cells  {}

set core_reset_ports   {rst0_n rst1_n}
set crossings_inside   0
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
