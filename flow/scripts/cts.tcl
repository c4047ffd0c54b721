# ==========================================================================
# cts.tcl    SRAM clock pins, branch balance and repair around the tree
# ==========================================================================

# ORFS sources this file before and after the tree in one session. The pins
# taken off before the tree are what tells the second call from the first.
global sram_clock_pins

# The SRAM clock pins' planned lead on the mean register arrival, in ps at
# the slow corner with placement estimates (Tern-SA architecture plan,
# section 12.5, and the macro specification's clock plan).
set ::sram_clock_offset_ps 40.0

proc sram_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [sta::is_clock $pin]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The leaf nets of the tree below a clock net, each with the location of its
# driver. A leaf drives flops directly. Nets behind another clock gate never
# qualify, so an SRAM stays on the branch that it was taken from.
proc leaf_nets {root_net} {
  set leaves   {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set driver ""
      set flops  {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          lappend flops $inst
        }
      }
      if {[llength $flops] && $driver ne ""} {
        lappend leaves [list $net [$driver getLocation] $flops]
      }
    }
    set frontier $next
  }
  return $leaves
}

proc clock_arrival {inst} {
  set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"]
  return [get_property $pin arrival_max_rise]
}

# The tree net for an SRAM clock pin: the clock net of the nearest of the
# given instances, measured from the pin to the instance. Run C7 hung the
# SRAMs on register leaves, but only 171 leaves drive registers straight
# (the rest sit behind gates), none within 40 um of the top SRAMs, and the
# 130 um wires to them read 200 ps of slew at TT.
proc nearest_clock_net {insts pin x y} {
  set best ""
  set best_dist 0
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found ix iy
    set dist [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $dist < $best_dist} {
      set best      [$iterm getNet]
      set best_dist $dist
    }
  }
  return [list $best [expr {double($best_dist) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# A new clock driver placed at an SRAM clock pin, on a clock net of its own.
proc drive_at_pin {inst output iterm net_name x y} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  $iterm connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ==========================================================================
# Tree buffer placement after the tree
# ==========================================================================

proc recentre_tree_buffers {limit} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
      }
    }
    if {!$loads} continue
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]
    if {$distance > $limit} {
      $inst setLocation $x $y
      incr moved
      puts [format "cts.tcl: %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance $loads]
    }
  }
  return $moved
}

# ==========================================================================
# Branch balance after the tree
# ==========================================================================

# The tree builder balances gated branches coarsely, so a few branches sit
# far from the mean. Each leaf clock gate (one with no gate below it) whose
# flops are early gets buffers ahead of its CLK pin, and one whose flops are
# late is moved up the padded net chain that feeds it.
proc gate_flops {gate} {
  set flops    {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  if {[lindex $frontier 0] eq "NULL"} {
    return {}
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
          return {}
        } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
          if {[[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
          lappend flops $inst
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc mean_arrival {flops} {
  set arrivals [lmap flop $flops {clock_arrival $flop}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
}

proc balance_branches {tolerance} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set flops [gate_flops $inst]
    if {[llength $flops]} {
      lappend branches [list $inst $flops]
    }
  }
  set target [mean_arrival [concat {*}[lmap branch $branches {lindex $branch 1}]]]

  # Late branches first, in one pass. The gate's CLK pin moves to the
  # earliest net up its feed chain that leaves it within tolerance.
  set advanced 0
  foreach branch $branches {
    lassign $branch gate flops
    set offset [expr {[mean_arrival $flops] - $target}]
    if {$offset <= $tolerance} continue
    set clock_pin [$gate findITerm CLK]
    set here [pin_arrival $gate CLK]
    set net  [$clock_pin getNet]
    set best ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      if {$here - [pin_arrival $driver A] > $offset + $tolerance} break
      set best $net
    }
    if {$best ne ""} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr advanced
    }
  }
  estimate_parasitics -placement

  # Early branches, one buffer ahead of each gate a round.
  set delayed {}
  for {set round 0} {$round < 6} {incr round} {
    set early {}
    foreach branch $branches {
      if {[mean_arrival [lindex $branch 1]] - $target < -$tolerance} {
        lappend early [lindex $branch 0]
      }
    }
    if {![llength $early]} break
    foreach gate $early {
      set name  [$gate getName]
      set label balance_[regsub -all {\W} $name _]_$round
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL \
        -load_pins [get_pins "[get_full_name [get_cells $name]]/CLK"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $label -net_name $label
      lappend delayed $name
    }
    estimate_parasitics -placement
  }

  puts [format "cts.tcl: branches balanced on %.0f ps, %d gates advanced, %d delayed" \
    [expr {$target * [sta::unit_scale time] / 1e-12}] $advanced [llength [lsort -unique $delayed]]]
}

# ==========================================================================
# Clock gate cloning before the tree
# ==========================================================================

# A gate that drives thousands of registers puts a whole subtree behind a
# leaf of the root tree, and the tree builder then pads every other branch
# to match. Such a gate is split into copies on the same clock, enable and
# test enable, one for each group of nearby registers, so that every copy
# sits at the leaf level like the other gates.
proc split_by_location {iterms size} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # In R3 every gate net that broke the 60 ps clock slew limit at TT held 16
  # registers over more than 40 um (half perimeter), while no net of 15 or
  # fewer did. Groups of more than 8 are split down to 30 um.
  set spread [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $iterms] <= $size && ([llength $iterms] <= 8 || $spread <= 30.0)} {
    return [list $iterms]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half   [expr {[llength $sorted] / 2}]
  set low    [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high   [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_by_location $low $size] [split_by_location $high $size]]
}

proc clone_gate {gate size} {
  set block  [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set sinks  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $size]
  if {[llength $groups] == 1} {
    return 0
  }
  set count  0
  foreach group [lrange $groups 1 end] {
    incr count
    set name  [$gate getName]_clone_$count
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }

  # The original gate keeps the first group and moves to its centre.
  set x 0
  set y 0
  foreach sink [lindex $groups 0] {
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $gate setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
  return $count
}

if {![info exists sram_clock_pins]} {

  # ------------------------------------------------------- Before the tree --

  # The tree builder would put the SRAMs on a macro tree of their own that
  # runs ahead of the flops, so their clock pins join the register tree later.
  set sram_clock_pins {}
  foreach iterm [sram_clock_iterms] {
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "cts.tcl: [llength $sram_clock_pins] SRAM clock pins taken off before the tree"

  # Every gate drives its registers straight, so the wrapper's ICGx1 is
  # raised to ICGx5 in LVT, the threshold of the flops and the tree. Copies
  # hold at most 16 registers each, which keeps the clock slew at the
  # registers near 40 ps at TT.
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      set copies [clone_gate $inst 16]
      if {$copies} {
        puts "cts.tcl: [$inst getName] split into [expr {$copies + 1}] copies"
      }
    }
  }

  # Root buffer at the clk pin
  # The port's driver would otherwise charge the wire to the centre of the
  # tree (80 ps at SS), so the tree is built from this buffer's output.
  set clk_port [[ord::get_db_block] findBTerm clk]
  set clk_box  [$clk_port getBBox]
  set clk_loads [get_pins -of_objects [get_nets [[$clk_port getNet] getName]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $clk_loads \
    -buffer_name clk_root_buffer -net_name clk_root
  foreach iterm [[$clk_port getNet] getITerms] {
    set root_buffer [$iterm getInst]
  }
  set root_net [[$root_buffer findITerm Y] getNet]
  $root_net setSigType CLOCK

  # insert_buffer places the buffer at the centre of its loads, so it is
  # moved to the pin.
  $root_buffer setLocation [$clk_box xCenter] [expr {[$clk_box yMax] + 1620}]
  $root_buffer setPlacementStatus PLACED

  detailed_placement
  global_connect

  # The flow reads CTS_ARGS after this hook. The flags repeat its own, and
  # -clk_nets leaves out the gated nets. The tree builder counts the gates as
  # macro sinks, which it would cluster over up to 168 um.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [list [$root_net getName] hclk] \
    -macro_clustering_size 8 -macro_clustering_max_diameter 25]

  # The platform estimates clock wires at 51 ohm/um, and the tree runs on M5.
  set_wire_rc -clock -layer M5

} else {

  # -------------------------------------------------------- After the tree --

  # The tree builder moves the root buffer to the centre of the tree, so it
  # goes back to the clk pin and drives the wire to the first tree buffer.
  set clk_port [[ord::get_db_block] findBTerm clk]
  set clk_box  [$clk_port getBBox]
  foreach iterm [[$clk_port getNet] getITerms] {
    set root_buffer [$iterm getInst]
  }
  $root_buffer setLocation [$clk_box xCenter] [expr {[$clk_box yMax] + 1620}]
  $root_buffer setPlacementStatus PLACED

  # In R4 the tree builder left clkbuf_4_7__f 69 um from the centre of its
  # 25 leaf buffers, on the far side of the west coupling store, and those
  # leaves came 90 ps after the others (161 ps of skew at the registers).
  # A tree buffer more than 30 um from the centre of its loads moves there.
  recentre_tree_buffers 30.0
  detailed_placement

  # Port budgets count from the built tree's mean arrival, and branches and
  # SRAM leaves are chosen by arrival, so the clocks are propagated first.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Branch means within 15 ps of the mean leave most of the 80 ps skew
  # target to the spread inside each branch.
  balance_branches 15

  set scale [expr {[sta::unit_scale time] / 1e-12}]

  # SRAM clock arrival (Tern-SA architecture plan, section 12.5, and the
  # macro specification's clock plan): every SRAM clock pin is reached
  # ahead of the mean register arrival by a planned offset. Release 1.1
  # hung each SRAM one buffer below the registers' own gate or leaf, 36 ps
  # after the registers that drive its inputs (run H1). Here each SRAM
  # clock pin gets a BUFx4 of its own at the pin, as before, but its clock
  # is taken from a shallower net of the tree, so that the offset comes
  # from a shorter branch and never from delay added ahead of the
  # registers. An SRAM behind a gate is fed from the gate instance that
  # keeps the RTL's name; that instance hands its registers to a copy of
  # its own and clocks only its SRAMs, from the tree net that gives the
  # offset. Both grades build the same clock plan.
  set sram_clock_offset $::sram_clock_offset_ps
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set sram_gates {}
  foreach entry $sram_clock_pins {
    lassign $entry iterm root_net
    foreach other [$root_net getITerms] {
      if {[$other isOutputSignal] && [regexp {^ICG} [[[$other getInst] getMaster] getName]]} {
        dict lappend sram_gates [[$other getInst] getName] $iterm
      }
    }
  }

  # The copy nearest to a gate's SRAM pins swaps names with the gate.
  dict for {gate_name iterms} $sram_gates {
    set gate   [$block findInst $gate_name]
    set copies [list $gate]
    foreach inst $gates {
      if {[string first "${gate_name}_clone_" [$inst getName]] == 0} {
        lappend copies $inst
      }
    }
    set best ""
    foreach copy $copies {
      lassign [[$copy findITerm GCLK] getAvgXY] found gate_x gate_y
      set total 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr total [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      }
      if {$best eq "" || $total < $best_total} {
        set best       $copy
        set best_total $total
      }
    }
    if {$best ne $gate} {
      set copy_name [$best getName]
      $gate rename ${gate_name}_swap
      $best rename $gate_name
      $gate rename $copy_name
      puts "cts.tcl: $copy_name takes the name $gate_name, nearest to its [llength $iterms] SRAM clock pins"
    }

    # The named gate's registers move to a new copy on the same clock net,
    # where they keep the arrival that the tree gave them.
    set gate [$block findInst $gate_name]
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      set number 1
      while {[$block findInst ${gate_name}_clone_$number] ne "NULL"} {
        incr number
      }
      set name  ${gate_name}_clone_$number
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}[$gate getLocation]
      $clone setPlacementStatus PLACED
      lappend gates $clone
      puts "cts.tcl: $name takes the [llength $registers] registers of $gate_name, which clocks only SRAMs"
    }
  }

  # The core clock's standard-cell registers: every flop below the root
  # buffer, through tree buffers and gates.
  set clk_root_iterm [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
  set root_net [[[$clk_root_iterm getInst] findITerm Y] getNet]
  set register_pins {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend register_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"]
        } elseif {[regexp {^(BUF|CLKBUF|HB|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $register_pins] < 1000} {
    error "cts.tcl: only [llength $register_pins] registers found below the core clock's root"
  }
  proc mean_register_arrival {pins scale} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise] * $scale}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  # The tree nets above a leaf, from the leaf up to the root buffer's
  # output.
  proc tree_ancestors {net} {
    set chain [list $net]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]]} break
      set net $input
      lappend chain $net
    }
    return $chain
  }

  proc sram_pin_arrival {iterms scale} {
    set worst ""
    foreach iterm $iterms {
      set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
      set arrival [expr {[get_property $pin arrival_max_rise] * $scale}]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    return $worst
  }

  # The driver of one or more SRAM clock pins (its input pin) is tried on
  # its own leaf and, through a tap buffer placed at each net's driver, on
  # every net above it. The tap keeps the long wire to the SRAM off the
  # tree net, whose other loads then keep their arrival. The net that
  # brings the pins nearest the target arrival is kept.
  proc hang_sram_driver {driver input iterms target tap_master tap_name scale} {
    set block    [ord::get_db_block]
    set terminal [$driver findITerm $input]
    set leaf     [$terminal getNet]
    estimate_parasitics -placement
    set arrival  [sram_pin_arrival $iterms $scale]
    set best     [list [expr {abs($arrival - $target)}] $leaf $arrival]

    set tap     [odb::dbInst_create $block $tap_master $tap_name]
    set tap_net [odb::dbNet_create $block ${tap_name}_clk]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $terminal disconnect
    $terminal connect $tap_net
    foreach net [tree_ancestors $leaf] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $tap setLocation {*}[[$iterm getInst] getLocation]
        }
      }
      $tap setPlacementStatus PLACED
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [sram_pin_arrival $iterms $scale]
      if {abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $net $arrival]
      }
    }

    # The tap stays only where it feeds a net above the leaf.
    set chosen [lindex $best 1]
    if {$chosen eq $leaf} {
      $terminal disconnect
      $terminal connect $leaf
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
    } else {
      foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} {
          $tap setLocation {*}[[$iterm getInst] getLocation]
        }
      }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $chosen
    }
    return [lrange $best 1 2]
  }

  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set drivers {}
  foreach entry $sram_clock_pins {
    lassign $entry iterm root_net
    lassign [$iterm getAvgXY] found x y
    set gate_name ""
    dict for {name iterms} $sram_gates {
      if {$iterm in $iterms} {
        set gate_name $name
      }
    }
    if {$gate_name ne ""} {
      set leaf [[[$block findInst $gate_name] findITerm GCLK] getNet]
    } else {
      lassign [nearest_clock_net $gates CLK $x $y] leaf dist
    }
    incr ::sram_buffers
    set name   sram_clock_buffer_$::sram_buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $leaf
    drive_at_pin $buffer Y $iterm ${name}_clk $x $y
    if {$gate_name eq ""} {
      lappend drivers [list $buffer A [list $iterm]]
    }
  }

  # Each named gate moves to the centre of its SRAM buffers.
  dict for {gate_name iterms} $sram_gates {
    set gate [$block findInst $gate_name]
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    lappend drivers [list $gate CLK $iterms]
  }

  estimate_parasitics -placement
  set register_mean [mean_register_arrival $register_pins $scale]
  set target [expr {$register_mean - $sram_clock_offset}]
  set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  set taps 0
  foreach entry $drivers {
    lassign $entry driver input iterms
    lassign [hang_sram_driver $driver $input $iterms $target $tap_master sram_clock_tap_[incr taps] $scale] \
      net arrival
    foreach iterm $iterms {
      puts [format "cts.tcl: %s/%s from %s through %s, %.1f ps ahead of the registers' mean of %.1f ps (planned %.0f)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$driver getName] \
        [expr {$register_mean - $arrival}] $register_mean $sram_clock_offset]
    }
  }
  estimate_parasitics -placement
  puts [format "cts.tcl: registers' mean arrival %.1f ps after the SRAM clock pins were hung" \
    [mean_register_arrival $register_pins $scale]]

  set ::clock_tree_built 1
  source $::env(TERN_SDC_FILE)

  # Setup only. Hold is repaired after global routing (hold.tcl) and on
  # the routed database (eco.tcl), where the data wires have their layers.
  # At this stage R13 found 8,278 endpoints under a 22 ps hold margin and
  # placed 11,214 buffers, most of them on scan hops that meet hold
  # without one (runs/2026-12-25-hold-causes.rst).
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose

  # Tree and balance buffers come without supply connections.
  global_connect
}
