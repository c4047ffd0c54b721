# ==========================================================================
# eco.tcl    Timing repair ECO on the routed tern_sa database
# ==========================================================================

# ---------------------------------------------------------------- Design --

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)

# The SPEF is read before the constraints, so that the reference pins of
# the port budgets are chosen from extracted clock arrivals, as in sign-off.
# Read after them alone, the budgets of R18's ECO counted from a register
# clocked 13.4 ps later at SS than sign-off's reference, and the ECO read
# scan_in[7] to its chain head at +8.8 ps where sign-off read -4.7 ps (run
# E12). With this order the ECO read -4.0 ps at SS on the same database.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
}
read_parasitics

# The flow's constraints, with the test pins left free so that hold repair
# also sees the shift paths.
set ::clock_tree_built 1
read_sdc $::env(TERN_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_parasitics

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------- Start state --

# Cells and nets as routed, to find afterwards what the repair touched.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

remove_fillers
set cells_before [cell_states]
set nets_before  [net_pins]

# ---------------------------------------------------------------- Repair --

# Global routing is set up as in the flow's own global route stage.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
estimate_parasitics -global_routing

# Only nets that the repair creates or changes are estimated, and every
# other net keeps its extracted parasitics.
read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance first, since sign-off read a few pins over their
# limits in the scan modes on the routed database.
repair_design

# Setup is repaired to 10 ps above zero, because rerouting the changed nets
# can move slack by several ps. Hold is repaired to 5 ps: on the routed
# database the parasitics are extracted, so the flow's placement-time margin
# (HOLD_SLACK_MARGIN) no longer applies, and at that margin the stage placed
# 419 hold buffers on R5 (run E1) where sign-off read 4 endpoints short.
# The HB delay cells serve hold here as after global routing (hold.tcl).
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold  -hold_margin  5
set_dont_use $delay_cells

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------- Placement --

# Cells that the repair neither added nor resized are held in place, so
# that only the new and resized cells are legalized.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------- Changed nets --

# A net is rerouted when its pins changed or one of its cells moved or was
# resized.
set cells_after [cell_states]
set nets_after  [net_pins]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}

set changed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name]
                     || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed $net
  }
}
puts "eco: [dict size $moved] cells added, moved or resized, [llength $changed] nets to reroute"

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $changed

# ---------------------------------------------------------------- Route --

global_route -end_incremental

set route_args [list \
                     -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
                     -verbose 1]

# The router can stop with DRT-1231 on a pin that it finds no access to,
# and its message names no pin. In K1 it stopped on a scan-enable pin of a
# net that a slew buffer had split, whose old access was taken by the
# routed wires of its neighbours. The wires of every net of the cells near
# a pin of a changed net are destroyed as well, within 2 um and then
# within 5 um, and the route is run again. K1 also showed that destroying
# every signal wire and routing on the guides alone leaves hundreds of
# shorts after 64 passes, so that is not tried.
proc neighbour_nets {nets margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $units)}]
  set bin   [expr {10 * $units}]

  # Cells by 10 um bin of their lower-left corner.
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }

  set found [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box    [[$iterm getInst] getBBox]
      set left   [expr {[$box xMin] - $reach}]
      set bottom [expr {[$box yMin] - $reach}]
      set right  [expr {[$box xMax] + $reach}]
      set top    [expr {[$box yMax] + $reach}]
      for {set column [expr {$left / $bin - 1}]} {$column <= $right / $bin} {incr column} {
        for {set row [expr {$bottom / $bin - 1}]} {$row <= $top / $bin} {incr row} {
          if {![dict exists $bins $column,$row]} continue
          foreach inst [dict get $bins $column,$row] {
            set other [$inst getBBox]
            if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} continue
            foreach pin [$inst getITerms] {
              set pin_net [$pin getNet]
              if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                dict set found [$pin_net getName] $pin_net
              }
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

set routed [expr {![catch {detailed_route {*}$route_args} message]}]
foreach margin {2.0 5.0} {
  if {$routed} break
  puts "eco: detailed_route stopped: $message"
  set blocked [neighbour_nets $changed $margin]
  puts "eco: wires of [llength $blocked] nets within $margin um of the changed nets' pins destroyed"
  destroy_wires $blocked
  set routed [expr {![catch {detailed_route {*}$route_args} message]}]
}
if {!$routed} {
  error "eco: detailed_route stopped: $message"
}

# ----------------------------------------------------------------- Close --

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The database is kept for inspection, but a route that is left open or
# with violations stops the ECO.
set file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: $violations routing violations"
if {![design_is_routed] || $violations} {
  error "the ECO route is open or has $violations violations"
}
