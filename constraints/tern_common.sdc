# ==========================================================================
# tern_common.sdc    Clocks, ports and exceptions of tern_sa and tern_pair
# ==========================================================================

# ---------------------------------------------------------------- Clocks --

create_clock -name core_clk   -period $core_period   [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10  [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------- Case analysis --

# test_mode is tied per mode, so that each mode times only its own reset path.
if {[info exists test_mode_value]} {
  set_case_analysis $test_mode_value [get_ports test_mode]
}

# scan_en is tied per mode, so that each mode times only its own flop inputs.
if {[info exists scan_en_value]} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# ------------------------------------------------------- Drive and load --

# Timing views are written without port drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set ahb_inputs  [get_ports -filter "direction == input"  $ahb_patterns]
set ahb_outputs [get_ports -filter "direction == output" $ahb_patterns]

set_load 4  [all_outputs]
set_load 10 $ahb_outputs

# -------------------------------------------------------------- Derates --

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist at the typical corner only, so they carry twice the
# margin of the standard cells at every corner.
if {[llength $typical_only_cells]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells $typical_only_cells]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells $typical_only_cells]
}

# --------------------------------------------------------- Port budgets --

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

proc set_port_budget {outside period share inputs outputs} {
  set delay [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0      $outputs
  }
}

# The specification budgets the load, exchange and AHB ports in the
# functional mode only.
if {$mode eq "func"} {

  # load stream
  set_port_budget $core_outside $core_period 0.35 \
    [get_ports {load_in_valid load_in_data[*] load_out_ready}] \
    [get_ports {load_in_ready load_out_valid load_out_data[*]}]

  # exchange links
  set_port_budget $core_outside $core_period 0.65 \
    [get_ports -filter "direction == input"  {xw_* xe_*}] \
    [get_ports -filter "direction == output" {xw_* xe_*}]

  # AHB-Lite
  set_port_budget $fabric_outside $fabric_period 0.50 $ahb_inputs $ahb_outputs

  # Scan ports of tern_sa. The specification gives them no budget in this
  # mode, but they join the neighbour's scan ports, and tern_pair times
  # those links through the views. Bounded by set_max_delay alone, they had
  # no hold path: the views kept write_timing_model's underated hold values
  # at the scan inputs and no early arc at the scan outputs, and flat
  # timing of T7 read the links' hold up to 22 ps worse than the views.
  # A budget from the registers' mean clock arrival, half the period and
  # no less than zero, as for the exchange links, gives them both.
  # Each chain's ports take the budget of the clock its flops run on: the
  # fabric chain ($fabric_scan_chain, the hclk flops) on fabric_clk, the
  # others on core_clk. On core_clk the fabric chain's ports kept the
  # underated hold value against hclk at scan_in[15], and the views read the
  # link scan_out[15] to scan_in[15] 12.7 ps (SS) and 10.4 ps (FF) away from
  # flat timing in T10; with this budget every pin came within 4.9 ps.
  if {[info exists scan_port_share]} {
    set scan_ports [dict create core_in {} core_out {} fabric_in {} fabric_out {}]
    foreach port [concat [get_ports -filter "direction == input" scan_in*] [get_ports scan_out*]] {
      if {![regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> side chain]} {
        error "scan port [get_full_name $port] is not scan_in\[N\] or scan_out\[N\]"
      }
      set domain [expr {$chain == $fabric_scan_chain ? "fabric" : "core"}]
      dict lappend scan_ports ${domain}_$side $port
    }
    set core_scan_inputs    [dict get $scan_ports core_in]
    set core_scan_outputs   [dict get $scan_ports core_out]
    set fabric_scan_inputs  [dict get $scan_ports fabric_in]
    set fabric_scan_outputs [dict get $scan_ports fabric_out]
    set_port_budget $core_outside   $core_period   $scan_port_share $core_scan_inputs   $core_scan_outputs
    set_port_budget $fabric_outside $fabric_period $scan_port_share $fabric_scan_inputs $fabric_scan_outputs
  }
}

# ------------------------------------------------------ Unbudgeted ports --

# Ports without a budget in a mode (the scan ports in the functional mode,
# every port but the resets in the test modes) are bounded instead, so that
# no port goes untimed.
set unbudgeted_inputs  {}
set unbudgeted_outputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in [concat $core_reset_ports $fabric_reset_ports {test_mode scan_en}]} continue
  if {$mode ne "func" || ([string match scan_in* $name] && ![info exists scan_port_share])} {
    lappend unbudgeted_inputs $port
  }
}
foreach port [all_outputs] {
  if {$mode ne "func" || ([string match scan_out* [get_full_name $port]] && ![info exists scan_port_share])} {
    lappend unbudgeted_outputs $port
  }
}

# Unbudgeted inputs are bounded to half the core period inside.
if {[llength $unbudgeted_inputs]} {
  set_max_delay [expr {0.50 * $core_period}] -from $unbudgeted_inputs
}

# Unbudgeted outputs are bounded to half the core period inside, from the
# launching flop's clock pin.
if {[llength $unbudgeted_outputs]} {
  set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -to $unbudgeted_outputs
}

# -------------------------------------------------- Resets and crossings --

set crossing_bound $core_period

# rst_n is asynchronous to clk and enters the core only through the two
# synchronizer stages (or is held static by the tester in test mode), so its
# paths are bounded to one core period and carry no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $core_reset_ports]
set_false_path -hold -from [get_ports $core_reset_ports]

# hresetn comes from an hclk register of the fabric at both edges and is the
# synchronous reset of the fabric flops (Tern-SA interface specification,
# section 7.1). In the functional mode it is timed as an AHB-Lite input:
# the AHB-Lite budget, setup and hold against hclk. Its one path into the
# core, to the fabric-reset synchronizer, is a crossing: bounded to one core
# period inside, counted from the fabric register's edge, so after the
# budget outside, and without a hold check. In the scan modes the tester
# holds it static, and its paths are bounded to the inside half of the
# fabric period without a hold check.
if {$mode eq "func"} {
  set fabric_reset_budget [expr {0.50 * $fabric_period}]
  set_port_budget $fabric_outside $fabric_period 0.50 [get_ports $fabric_reset_ports] {}
  set_max_delay [expr {$crossing_bound + $fabric_reset_budget}] -ignore_clock_latency \
    -from [get_ports $fabric_reset_ports] -to [get_clocks core_clk]
  set_false_path -hold -from [get_ports $fabric_reset_ports] -to [get_clocks core_clk]
} else {
  set_max_delay [expr {0.50 * $fabric_period}] -ignore_clock_latency -from [get_ports $fabric_reset_ports]
  set_false_path -hold -from [get_ports $fabric_reset_ports]
}

# The crossings lie inside tern_sa. At tern_pair, which times the instances
# through their views, these bounds would match no path.
if {$crossings_inside} {

  # Every core-to-fabric path ends in a two-flop synchronizer or in the held
  # data of the toggle handshake, so setup is bounded to one core period
  # without clock latency and hold is not checked.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

  # Every fabric-to-core path ends in a two-flop synchronizer or in the held
  # data of the toggle handshake, so setup is bounded to one core period
  # without clock latency and hold is not checked.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
