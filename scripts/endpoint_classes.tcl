# ==========================================================================
# endpoint_classes.tcl    Failing endpoints of tern_sa by class
# ==========================================================================
#
# Tern-SA architecture plan, section 12.3: the endpoints under a margin,
# setup at the slow corner or hold at the fast one, sorted into SRAM
# outputs, SRAM inputs, register to register by unit, port inputs and port
# outputs by interface. Each class gives its count, worst slack and its
# worst path as a typical one. The design is timed in the sign-off modes'
# functional SDC (test pins tied) with the grade's core period.
#
#   CLASS_ODB         database
#   CLASS_PARASITICS  placement, global_route (the guides of a global-route
#                     database) or a SPEF file
#   CLASS_CHECK       setup or hold
#   CLASS_MARGIN      endpoints under this slack in ps (0 for misses)
#   CLASS_OUT         TSV of every endpoint counted; the table goes to stdout

set check  $::env(CLASS_CHECK)
set margin $::env(CLASS_MARGIN)
set out    $::env(CLASS_OUT)
if {$check ni {setup hold}} {
  error "endpoint_classes.tcl: CLASS_CHECK is '$check', not setup or hold"
}
set corner [expr {$check eq "setup" ? "slow" : "fast"}]

source $::env(PLATFORM_TCL)
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(CLASS_ODB)

set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
read_sdc constraints/tern_sa_func.sdc
set_propagated_clock [all_clocks]

set parasitics $::env(CLASS_PARASITICS)
switch $parasitics {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  }
  default {
    if {![file readable $parasitics]} {
      error "endpoint_classes.tcl: no SPEF at '$parasitics'"
    }
    read_spef $parasitics
  }
}

# ---------------------------------------------------------------- Classes --

# Pins are told apart by name: a top-level port has no instance part, and
# an instance's master in the database tells an SRAM.
proc is_port {pin} {
  return [llength [get_ports -quiet [get_full_name $pin]]]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The database keeps the brackets of generated names escaped.
proc is_sram {pin} {
  set name [instance_of $pin]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc interface {name} {
  foreach {pattern label} {load_* "load stream" xw_* "exchange link, west" xe_* "exchange link, east"
                           ahb_* AHB-Lite scan_* scan test_mode test rst_n reset hresetn reset} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

# The unit of a register: the first level of the hierarchy, or the second
# inside the chain.
proc unit_of {name} {
  set parts [split $name /]
  if {[string match chains* [lindex $parts 0]] && [llength $parts] > 2} {
    return "chain/[lindex $parts 1]"
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc classify {start end} {
  set start_port [is_port $start]
  set end_port   [is_port $end]
  if {!$start_port && [is_sram $start]} {
    return "SRAM outputs"
  }
  if {!$end_port && [is_sram $end]} {
    return "SRAM inputs"
  }
  if {$start_port} {
    return "port inputs: [interface [pin_name $start]]"
  }
  if {$end_port} {
    return "port outputs: [interface [pin_name $end]]"
  }
  return "register to register: [unit_of [instance_of $end]]"
}

set side  [expr {$check eq "setup" ? "max" : "min"}]
set scale [expr {[sta::unit_scale time] / 1e-12}]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max [expr {$margin / $scale}] -sort_by_slack]

set file [open $out w]
puts $file "slack_ps\tclass\tstartpoint\tendpoint"
set classes {}
foreach path $paths {
  set slack [expr {[get_property $path slack] * $scale}]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set class [classify $start $end]
  puts $file [format "%.1f\t%s\t%s\t%s" $slack $class [pin_name $start] [pin_name $end]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack "[pin_name $start] to [pin_name $end]"]
  }
  lassign [dict get $classes $class] count worst typical
  dict set classes $class [list [incr count] $worst $typical]
}
close $file

set label [expr {$check eq "setup" ? "setup at SS" : "hold at FF"}]
puts "ENDPOINT_CLASSES $label, under $margin ps, [llength $paths] endpoints ($parasitics)"
puts [format "%-44s %6s %9s  %s" class count "worst ps" "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst typical
  puts [format "%-44s %6d %9.1f  %s" $class $count $worst $typical]
}
