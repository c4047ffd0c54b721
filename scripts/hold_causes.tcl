# ==========================================================================
# hold_causes.tcl    Hold endpoints under a margin, split by cause
# ==========================================================================

set hold_mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set margin $::env(HOLD_MARGIN)
set out    $::env(HOLD_OUT)

# ---------------------------------------------------------------- Design --

set libraries [dict create ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)]
source $::env(PLATFORM_TCL)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(HOLD_ODB)

# Placement estimates as the tree stage makes them (clock wires on M5),
# global-route estimates as the route stage makes them, or the extracted
# parasitics of a routed database.
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "global_route"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
proc read_parasitics {} {
  switch $::parasitics {
    placement {
      source $::env(PLATFORM_DIR)/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $::parasitics
    }
  }
}
read_parasitics

# The flow's view leaves both test pins free, as its repair sees them. The
# sign-off modes tie them.
set ::clock_tree_built 1
if {$hold_mode eq "flow"} {
  set ::env(FLOW_TEST_PINS_FREE) 1
  read_sdc constraints/tern_sa_func.sdc
} else {
  unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
  read_sdc constraints/tern_sa_$hold_mode.sdc
}
read_parasitics

# --------------------------------------------------------------- Classes --

set block [ord::get_db_block]

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# The branch that chain stitching saw: the clock gate before it was split
# into copies, or the free-running clock.
proc stitch_branch {net_name} {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^ICG} [[$driver getMaster] getName]]} {
        regsub {_clone_\d+$} [$driver getName] {} gate
        return $gate
      }
    }
  }
  return free
}

# The database instance of a pin, or NULL for a port. Database names keep
# the bus brackets of the RTL's instance names escaped.
proc pin_inst {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  regsub -all {([][])} [string range $name 0 [expr {$split - 1}]] {\\\1} db_name
  set inst [$::block findInst $db_name]
  if {$inst eq "NULL"} {
    error "hold_causes: no instance $db_name for pin $name"
  }
  return $inst
}

# --------------------------------------------------------------- Endpoints --

set scale 1e12
set uncertainty 10.0
set file [open $out w]
puts $file [join {mode corner kind endpoint startpoint slack launch capture crpr skew data hold uncertainty} \t]

set ends [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 \
  -slack_max $margin]

# Every figure is copied out of the path ends first, because a later pin
# query updates the timing and leaves the path ends dangling.
set records {}
foreach end $ends {
  lappend records [list \
    [expr {[$end slack] * $scale}] \
    [expr {[$end data_arrival_time] * $scale}] \
    [expr {[$end data_required_time] * $scale}] \
    [expr {[$end target_clk_delay] * $scale}] \
    [expr {[$end margin] * $scale}] \
    [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] \
    [expr {[[[$end path] start_path] arrival] * $scale}]]
}

set counted 0
foreach record $records {
  lassign $record slack arrival required capture hold start_name end_name start_arrival
  set start_pin [get_pins -quiet $start_name]
  if {![llength $start_pin]} {
    set start_pin [get_ports $start_name]
  }
  set end_pin [get_pins -quiet $end_name]
  if {![llength $end_pin]} {
    set end_pin [get_ports $end_name]
  }
  set start_inst [pin_inst $start_pin]
  set end_inst   [pin_inst $end_pin]

  # The launch is the clock arrival at the launching register, or for a
  # port the data arrival at the port itself.
  set launch $arrival
  if {$start_inst eq "NULL"} {
    set launch $start_arrival
  } elseif {[$start_inst findITerm CLK] ne "NULL"} {
    set clock_pin [get_pins "[get_full_name [get_cells [$start_inst getName]]]/CLK"]
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set crpr [expr {$capture + $hold + $uncertainty - $required}]
  set skew [expr {$capture - $launch - $crpr}]
  set data [expr {$arrival - $launch}]

  if {$end_inst eq "NULL" || $start_inst eq "NULL"} {
    set kind port
  } elseif {[[$end_inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string range [get_full_name $end_pin] end-2 end] eq "/SI"} {
    set launch_net  [clock_net $start_inst]
    set capture_net [clock_net $end_inst]
    if {$launch_net eq $capture_net} {
      set kind scan_same_leaf
    } elseif {[stitch_branch $launch_net] eq [stitch_branch $capture_net]} {
      set kind scan_same_branch
    } else {
      set kind scan_cross_branch
    }
  } else {
    set kind functional
  }

  puts $file [join [list $hold_mode $corner $kind $end_name $start_name \
    [format %.2f $slack] [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] \
    [format %.2f $skew] [format %.2f $data] [format %.2f $hold] [format %.1f $uncertainty]] \t]
  incr counted
}
close $file
puts "hold_causes: $hold_mode $corner: $counted endpoints under $margin ps"
