# ==========================================================================
# flat_timing.tcl    Flat timing of tern_pair against its views
# ==========================================================================

set stage     $::env(FLAT_STAGE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set trial     [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set limit_ps  10.0
set instances {instance0 instance1}
set sdc_file  constraints/tern_pair_func.sdc
set pin_file  $out_dir/views_pins.tsv

set failures  {}
set notes     {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# The views session only prepares the pin table, so the verdict is the
# flat session's.
proc finish {} {
  set count [llength $::failures]
  if {$::stage eq "views"} {
    puts "FLAT_TIMING $::corner views [expr {$count ? "FAIL ($count failures)" : "done"}]"
  } elseif {$count} {
    puts "FLAT_TIMING FAIL $::corner ($count failures)"
  } elseif {[llength $::notes]} {
    puts "FLAT_TIMING PASS $::corner, trial only ([join $::notes {, }])"
  } else {
    puts "FLAT_TIMING PASS $::corner"
  }
  exit [expr {$count ? 1 : 0}]
}

# Every named file must exist. A missing SPEF is accepted only in a trial.
proc require {what path {spef 0}} {
  if {$path ne "" && [file readable $path]} {
    return 1
  }
  if {$spef && $::trial} {
    lappend ::notes "no $what"
    puts "TRIAL: no $what at '$path', its nets carry pin loads only"
    return 0
  }
  fail "no $what at '$path'"
  return 0
}

# Leaf pins that carry the paths through an instance pin: for a
# hierarchical input the loads inside the instance, and for an output the
# loads outside it. They tell clock, tied and unloaded pins apart.
proc far_loads {pin} {
  if {![$pin is_hierarchical]} {
    return [list $pin]
  }
  set instance [get_full_name [$pin instance]]
  set inward   [expr {[get_property $pin direction] eq "input"}]
  set loads    {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_load] || [$other is_hierarchical]} continue
    if {[string match $instance/* [get_full_name $other]] == $inward} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# Clock pins are listed apart, and pins held by case analysis or driving
# nothing may have no path.
proc pin_kind {loads} {
  if {![llength $loads]} {
    return unloaded
  }
  foreach load $loads {
    if {[sta::is_clock $load]} {
      return clock
    }
  }
  set value [sta::pin_sim_logic_value [lindex $loads 0]]
  if {$value in {0 1}} {
    return "tied $value"
  }
  return signal
}

# The worst slack of the paths through a pin, over every path group. The
# vertex slack of a pin is no bound for it: at the load of instance0's
# load_out_ready it read 353.7 ps of hold at SS in run T6, where the worst
# path through the pin has 314.0 ps, so every pin is timed by its paths.
proc through_slack {pin side} {
  set worst INF
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slack_ps {side args} {
  set worst INF
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {slack} {
  if {$slack eq "INF"} {
    return none
  }
  return [format %.1f $slack]
}

# ==========================================================================
# Inputs
# ==========================================================================

if {$stage ni {views flat ports}} {
  fail "FLAT_STAGE is '$stage', not views, flat or ports"
  finish
}
puts "FLAT_TIMING $corner $stage: [dict get {views "tern_sa views" flat "both levels flat" ports "port budgets, both levels flat"} $stage]"

set libraries $::env(FLAT_LIBS)
if {![llength $libraries]} {
  fail "no standard-cell libraries for $corner"
}
foreach library $libraries {
  require library $library
}
require SDC $sdc_file
require "tern_sa view" $::env(FLAT_VIEW)
require "tern_sa netlist" $::env(FLAT_SA_NETLIST)
require "tern_pair netlist" $::env(FLAT_PAIR_NETLIST)
set sa_spef   [require "tern_sa SPEF" $::env(FLAT_SA_SPEF) 1]
set pair_spef [require "tern_pair SPEF" $::env(FLAT_PAIR_SPEF) 1]
if {$stage eq "flat"} {
  require "views pin table" $pin_file
}
if {[llength $failures]} {
  finish
}

# ==========================================================================
# Design
# ==========================================================================

suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

if {$stage eq "views"} {
  read_liberty $::env(FLAT_VIEW)
  if {![llength [get_lib_cells -quiet */tern_sa]]} {
    fail "$::env(FLAT_VIEW) holds no cell tern_sa"
    finish
  }
} else {
  read_verilog $::env(FLAT_SA_NETLIST)
}
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design tern_pair

# Each instance must be the view cell in the views session and the netlist
# module in the flat one.
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    fail "tern_pair has no instance $instance"
  } elseif {[get_property $cell ref_name] ne "tern_sa"} {
    fail "$instance is a [get_property $cell ref_name], not a tern_sa"
  } elseif {[get_property $cell is_hierarchical] != ($stage ne "views")} {
    fail "$instance is [expr {$stage ne "views" ? "not" : "still"}] a hierarchical instance"
  }
}

# A cell that no library defines is linked as a black box and would cut
# paths silently, so one with connected pins fails.
set modelled    {}
set black_boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {![dict exists $modelled $master]} {
    dict set modelled $master [llength [get_lib_cells -quiet */$master]]
  }
  if {[dict get $modelled $master]} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin net] ne "NULL"} {
      dict incr black_boxes $master
      break
    }
  }
}
dict for {master count} $black_boxes {
  fail "$count instances of $master have no Liberty model and connected pins"
}
if {[llength $failures]} {
  finish
}

# ==========================================================================
# Parasitics
# ==========================================================================

# The nets between the abutted instances have no wire, because their pins
# touch, so the top SPEF has no entry for them. A block SPEF read with -path
# then has no top network to add its inner part to, and such a net carried
# only pin loads: in R3 and T2 the flat session gave instance0's
# load_out_data[0] 1.4 fF, while the views counted 17.2 fF of instance1's
# own input wire. Each such net therefore gets an entry of its own, a
# 1 mOhm link between the two pins, in a copy of the top SPEF.
proc spef_net_names {path} {
  set names {}
  set map   {}
  set file  [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set map "*$index" $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $file
  return $names
}

proc abutted_nets {path} {
  set annotated [spef_net_names $path]
  set entries   {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $annotated $name]} continue
    if {[llength [get_ports -quiet $name]]} continue
    set driver ""
    set loads  {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {![regexp {^(instance[01])/([^/]+)$} $pin_name -> instance port]} {
        set driver ""
        set loads  {}
        break
      }
      if {[get_property $pin direction] eq "output"} {
        set driver "$instance:$port"
      } else {
        lappend loads "$instance:$port"
      }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    lappend entries [list $name $driver [lindex $loads 0]]
  }
  return $entries
}

proc abutted_spef {path copy entries} {
  file copy -force $path $copy
  set file [open $copy a]
  foreach entry $entries {
    lassign $entry name driver load
    puts $file "\n*D_NET $name 0\n*CONN\n*I $driver O\n*I $load I\n*RES\n1 $driver $load 0.001\n*END"
  }
  close $file
}

# The top SPEF is read first. A block SPEF read with -path adds the inner
# part of each port net to the top net's network, whereas a top SPEF read
# later would replace those networks and leave the port nets unannotated.
set abutted {}
if {$pair_spef} {
  foreach entry [abutted_nets $::env(FLAT_PAIR_SPEF)] {
    dict set abutted [lindex $entry 0] $entry
  }
  set pair_spef_file $::env(FLAT_PAIR_SPEF)
  if {$stage ne "views"} {
    set pair_spef_file $out_dir/tern_pair_abutted_$stage.spef
    abutted_spef $::env(FLAT_PAIR_SPEF) $pair_spef_file [dict values $abutted]
    puts "Abutted nets given a link in $pair_spef_file: [dict size $abutted]"
  }
  read_spef $pair_spef_file
}
if {$stage ne "views" && $sa_spef} {
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_SA_SPEF)
  }
}

# A net that crosses an instance boundary is annotated from two files. Any
# part left out means a SPEF did not match its level's netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section     ""
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} {
    set section unannotated
    puts $line
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    puts $line
  } elseif {$section eq "unannotated" && $line ne ""} {
    lappend unannotated $line
  }
}
if {![info exists total]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
} elseif {[llength $unannotated] != $total} {
  fail "report_parasitic_annotation counted $total unannotated drivers and listed [llength $unannotated]"
}
if {![info exists partial]} {
  fail "report_parasitic_annotation gave no count of partially annotated drivers"
} elseif {$partial > 0} {
  if {[llength $notes]} {
    puts "TRIAL: $partial drivers are partially annotated, so their nets carry pin loads only"
  } else {
    fail "$partial drivers are partially annotated"
  }
}

# --------------------------------------------------- Unannotated drivers --

# The report counts every output pin of a leaf cell, connected or not, so
# the clock tree's dummy loads appear with no net. Those drivers and the
# ones whose nets have no load have no wire to annotate, nor do the
# abutted links in the views session, whose pins touch. Any other driver
# is a loaded net whose wire the SPEF lacks, and it fails.
proc unannotated_group {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set level [expr {$::stage ne "views" && [string match instance?/* $name] ? "tern_sa" : "tern_pair"}]
    set cell  [get_lib_cells -quiet -of_objects [$pin instance]]
    set kind  [expr {[llength $cell] && [get_property $cell is_memory] ? "SRAM outputs" : "cell outputs"}]
  } else {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return ""
    }
    set pin   [sta::get_port_pin $port]
    set level tern_pair
    set kind  "input ports"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return [list $level $kind "with no net" no_wire]
  }
  set loads    0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  if {!$loads} {
    return [list $level $kind "on nets without loads" no_wire]
  }
  if {$::stage eq "views" && [dict exists $::abutted [get_full_name $net]]} {
    return [list $level "abutted links" "between the instances" no_wire]
  }
  return [list $level $kind "on loaded nets" loaded]
}

set groups {}
foreach name $unannotated {
  set group [unannotated_group $name]
  if {$group eq ""} {
    fail "unannotated driver '$name' is neither a pin nor a port"
    continue
  }
  dict lappend groups $group $name
}
if {[dict size $groups]} {
  set header [format "%-48s %7s  %s" "Unannotated drivers at $corner" Drivers Example]
  puts $header
  puts [string repeat - [string length $header]]
  foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    puts [format "%-48s %7d  %s" [join [lrange $group 0 2]] [llength $names] [lindex $names 0]]
    if {[lindex $group 3] eq "loaded"} {
      set examples [join [lrange $names 0 4] { }]
      if {[llength $notes]} {
        puts "TRIAL: [llength $names] drivers of loaded nets are unannotated, such as $examples"
      } else {
        fail "[llength $names] drivers of loaded nets have no parasitics, such as $examples"
      }
    }
  }
}

# ==========================================================================
# Constraints
# ==========================================================================

# The test pins stay tied, as in sign-off.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)

# The SDC is read with clock_tree_built unset and the clocks are propagated
# afterwards. With it set, at_mean_arrival would take the port budgets from
# a tern_sa clock pin in the views session and from a flop inside an
# instance in the flat one, several hundred picoseconds later. Unset, both
# sessions time the budgets from the ideal clock edge, which is also where
# tern_pair sign-off puts them, because it finds no registers outside its
# macros.
#
# The ports session sets it, so that the top's port budgets count from the
# mean arrival at the instances' registers, as the specification counts
# them at each end of a link.
if {$stage eq "ports"} {
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::clock_tree_built
}
# The flat sessions hold the instances' clock domain crossings, which the
# tern_pair SDC then bounds as tern_sa's own SDC does.
set ::flat_netlist [expr {$stage ne "views"}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The tern_pair SDC sees no SRAM, so the flat session gives the SRAMs the
# derate that the tern_sa SDC sets.
if {$stage ne "views"} {
  set srams [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
  if {[llength $srams] != 3} {
    fail "found [llength $srams] of the 3 SRAM cells"
  }
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late  -cell_delay 1.10 $srams
}

# ==========================================================================
# Port budgets
# ==========================================================================

if {$stage eq "ports"} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
  set inputs [lsearch -all -inline -not -exact $inputs hclk]
  foreach side {max min} name {setup hold} {
    foreach direction {-from -to} ports [list [get_ports $inputs] [all_outputs]] label {inputs outputs} {
      set worst [worst_slack_ps $side $direction $ports]
      puts [format "Worst %s slack of the top's %s at %s: %s ps" $name $label $corner [show $worst]]
      if {$worst eq "INF"} {
        fail "no $name path $direction the top's $label"
      } elseif {$worst < 0} {
        fail "$name slack $direction the top's $label is [format %.1f $worst] ps"
        report_checks -path_delay $side $direction $ports -format full_clock -digits 1
      }
    }
  }

  # The same budgets by interface, worst first within each check, so that
  # the interfaces can be ranked (Tern-SA architecture plan, section 12.2).
  # These lines inform and judge nothing beyond the checks above.
  foreach side {max min} name {setup hold} {
    set ranked {}
    foreach pattern {load_* xw_* xe_* ahb0_* ahb1_* scan_* *} {
      foreach direction {-from -to} label {inputs outputs} {
        set group {}
        foreach port [expr {$label eq "inputs" ? [get_ports $inputs] : [all_outputs]}] {
          set port_name [get_full_name $port]
          if {[string match $pattern $port_name] && ![dict exists $ranked seen $port_name]} {
            lappend group $port
            dict set ranked seen $port_name 1
          }
        }
        if {![llength $group]} continue
        set worst INF
        set worst_port ""
        foreach port $group {
          set slack [worst_slack_ps $side $direction $port]
          if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
            set worst_port [get_full_name $port]
          }
        }
        dict lappend ranked rows [list $worst $label $pattern [llength $group] $worst_port]
      }
    }
    foreach row [lsort -real -index 0 [lmap row [dict get $ranked rows] {
        if {[lindex $row 0] eq "INF"} continue; set row}]] {
      lassign $row worst label pattern count worst_port
      puts [format "Port %s by interface at %s: %-7s %-8s %3d ports, worst %7.1f ps at %s" \
        $name $corner $label $pattern $count $worst $worst_port]
    }
  }
  finish
}

# ==========================================================================
# Slack through every instance pin
# ==========================================================================

# Each pin is searched on its own, which takes most of a flat session.
set results     [dict create]
set unconnected {}
set search_start [clock seconds]
foreach instance $instances {
  set pins [get_pins -quiet $instance/*]
  if {![llength $pins]} {
    fail "no pins found on $instance"
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[$pin net] eq "NULL"} {
      lappend unconnected $name
      continue
    }
    set loads [far_loads $pin]
    dict set results $name [list [pin_kind $loads] [through_slack $pin max] [through_slack $pin min]]
  }
}
puts "Paths through [dict size $results] pins searched in [expr {[clock seconds] - $search_start}] s"
if {[llength $unconnected]} {
  puts "Not connected in tern_pair, not compared: [join $unconnected { }]"
}

# ------------------------------------------------------------ Views only --

if {$stage eq "views"} {
  file mkdir $out_dir
  set channel [open $pin_file w]
  dict for {name result} $results {
    puts $channel [join [concat $name $result] \t]
  }
  close $channel
  puts "Through-pin slacks of [dict size $results] pins written to $pin_file"
  puts [format "Worst slack through the views: setup %s ps, hold %s ps" \
    [show [worst_slack_ps max]] [show [worst_slack_ps min]]]
  finish
}

# ==========================================================================
# Comparison
# ==========================================================================

set views   [dict create]
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    fail "unreadable line in $pin_file: $line"
    continue
  }
  dict set views [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![dict size $views]} {
  fail "$pin_file holds no pins"
}

set header [format "%-28s %-8s %9s %9s %7s %9s %9s %7s  %s" \
  Pin Kind "Setup V" "Setup F" Diff "Hold V" "Hold F" Diff Result]
puts ""
puts "Slack through each tern_sa pin at $corner in ps (V views, F flat)"
puts $header
puts [string repeat - [string length $header]]

set compared   0
set worst_diff 0.0
set clocks     {}
set problems   {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $results] [dict keys $views]]]] {
  if {![dict exists $views $name]} {
    lappend problems "$name is in the flat netlist and not in the views"
    continue
  }
  if {![dict exists $results $name]} {
    lappend problems "$name is in the views and not in the flat netlist"
    continue
  }
  lassign [dict get $results $name] kind setup_flat hold_flat
  lassign [dict get $views $name] view_kind setup_view hold_view
  if {$kind eq "clock" || $view_kind eq "clock"} {
    if {$kind ne $view_kind} {
      lappend problems "$name is a $view_kind pin in the views and a $kind pin flat"
    }
    lappend clocks $name
    continue
  }

  set found   {}
  set columns {}
  foreach side {setup hold} view_slack [list $setup_view $hold_view] flat_slack [list $setup_flat $hold_flat] {
    if {$view_slack eq "INF" && $flat_slack eq "INF"} {
      lappend columns none none {}
      if {$side eq "setup" && $kind eq "signal"} {
        lappend found "no setup path"
      }
    } elseif {$view_slack eq "INF" || $flat_slack eq "INF"} {
      lappend columns [show $view_slack] [show $flat_slack] {}
      lappend found "$side path in one only"
    } else {
      set diff [expr {$flat_slack - $view_slack}]
      set worst_diff [expr {max($worst_diff, abs($diff))}]
      lappend columns [show $view_slack] [show $flat_slack] [format %+.1f $diff]
      if {abs($diff) > $limit_ps} {
        lappend found "$side differs by [format %.1f [expr {abs($diff)}]] ps"
      }
    }
  }
  incr compared
  set verdict [expr {[llength $found] ? "FAIL" : "ok"}]
  puts [format "%-28s %-8s %9s %9s %7s %9s %9s %7s  %s" $name $kind {*}$columns $verdict]
  foreach problem $found {
    lappend problems "$name: $problem"
  }
}
puts ""
puts "Clock pins, not compared: [join $clocks { }]"
puts "$compared pins compared, largest difference [format %.1f $worst_diff] ps, limit $limit_ps ps"
foreach problem $problems {
  fail $problem
}

# ==========================================================================
# Whole design
# ==========================================================================

set setup_worst [worst_slack_ps max]
set hold_worst  [worst_slack_ps min]
puts [format "Worst slack of the flat design at %s: setup %s ps, hold %s ps" \
  $corner [show $setup_worst] [show $hold_worst]]
# Paths from registers to registers and SRAM inputs leave out the port
# budgets of the top, which would otherwise hide a hold miss inside an
# instance.
set registers [all_registers -edge_triggered]
set memory_inputs [get_pins -hierarchical -quiet -filter "direction == input" */memory/*]
if {![llength $memory_inputs]} {
  fail "found no SRAM input pin in the flat design"
}
set register_setup [worst_slack_ps max -from $registers -to [concat $registers $memory_inputs]]
set register_hold  [worst_slack_ps min -from $registers -to [concat $registers $memory_inputs]]
puts [format "Worst register-to-register slack at %s: setup %s ps, hold %s ps" $corner \
  [show $register_setup] [show $register_hold]]
foreach side {max min} worst [list $register_setup $register_hold] {
  if {$worst ne "INF" && $worst < 0} {
    report_checks -path_delay $side -from $registers -to [concat $registers $memory_inputs] -format full_clock -digits 1
  }
}

# The other paths of the design start or end at the top's ports, whose
# budgets this session counts from the ideal clock edge, as tern_pair
# sign-off does (T10: output setup -203.2 ps at SS, input hold -200.5 ps,
# the tool row of the pending list). The ports session judges those paths
# from the instances' registers, where the specification counts them, so
# here they are reported and only the register paths are judged.
foreach side {max min} worst [list $register_setup $register_hold] name {setup hold} {
  if {$worst eq "INF"} {
    fail "no $name path between registers in the flat design"
  } elseif {$worst < 0} {
    fail "flat register-to-register $name slack is [format %.1f $worst] ps"
  }
}
foreach side {max min} worst [list $setup_worst $hold_worst] name {setup hold} {
  if {$worst ne "INF" && $worst < 0} {
    puts "Port paths from the ideal clock edge, $name [format %.1f $worst] ps, judged in the ports session"
    report_checks -path_delay $side -format full_clock -digits 1
  }
}

finish
