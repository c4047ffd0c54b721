# ==========================================================================
# check_floorplan.tcl    Floorplan and scan targets on the placed tern_sa
# ==========================================================================

set odb_file    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/tern_sa/placed.odb"}]
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/tern_sa/config.mk"}]

set failures 0

proc result {passed name detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

foreach file [list $odb_file $config_file] {
  if {![file readable $file]} {
    result 0 inputs "$file cannot be read"
    exit 1
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_bottom [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# ==========================================================================
# Utilization and outline
# ==========================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

# The outline starts at 52%, and placement, taps and repair add up to ten
# points before the limit for routing.
result [expr {$utilization >= 48.0 && $utilization <= 62.0}] utilization \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um), limits 48 to 62%%" \
     $utilization $cell_area $macro_area $core_width $core_height]
result [expr {$aspect >= 1.0 && $aspect <= 1.2}] aspect [format "%.3f wide, limits 1.0 to 1.2" $aspect]

# ==========================================================================
# SRAMs
# ==========================================================================

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set coupling_stores [instances_of fakeram7_256x256]
set variable_stores [instances_of fakeram_256x128]
set tree_stores     [instances_of fakeregfile_64x64]

# The arrangement is the one that the flow settings name.
set config [read [open $config_file]]
if {![regexp -line {^\s*export\s+TERN_FLOORPLAN\s*\??=\s*(\S+)} $config -> arrangement]} {
  set arrangement unset
}
set expected_orientations [dict create \
  corners {coupling {MY R0} variable R0 tree MY} \
  centre  {coupling {MY R0} variable MY tree MY}]
if {![dict exists $expected_orientations $arrangement]} {
  result 0 arrangement "TERN_FLOORPLAN is $arrangement, corners or centre expected"
  set arrangement corners
}

foreach role {coupling variable tree} stores [list $coupling_stores $variable_stores $tree_stores] {
  set expected [dict get $expected_orientations $arrangement $role]
  if {[llength $stores] != [llength $expected]} {
    result 0 "orientation $role" "[llength $stores] stores found, [llength $expected] expected"
    continue
  }
  foreach inst $stores orientation_expected $expected index [lsearch -all $expected *] {
    set orientation [$inst getOrient]
    result [expr {$orientation eq $orientation_expected && [$inst isFixed]}] "orientation $role $index" \
      "[$inst getName] is $orientation [$inst getPlacementStatus], $orientation_expected FIRM expected"
  }
}

# Every SRAM is flush with the core's north edge, within the one row by
# which placement snaps a macro to the row grid.
set core_top [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set low {}
foreach inst [concat $coupling_stores $variable_stores $tree_stores] {
  if {abs([microns [[$inst getBBox] yMax]] - $core_top) > $row_height} {
    lappend low [$inst getName]
  }
}
result [expr {![llength $low]}] "north row" "SRAMs off the north edge: [expr {[llength $low] ? $low : "none"}]"

# ==========================================================================
# Keep-outs
# ==========================================================================

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[microns [$box xMax]] > $x1 && [microns [$box xMin]] < $x2 &&
                [microns [$box yMax]] > $y1 && [microns [$box yMin]] < $y2}]
}

# No SRAM, halo included, below the pin band's top plus a 10 um margin.
set band_bottom [expr {$core_bottom + 10.0}]
set band_top    [expr {$core_bottom + 60.0}]
set keep_out_top [expr {$band_top + 10.0}]
set halo 2.0
set intruders {}
foreach inst [concat $coupling_stores $variable_stores $tree_stores] {
  set box [$inst getBBox]
  if {[microns [$box yMin]] - $halo < $keep_out_top} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] "keep-out pin band" \
  "no SRAM below [format %.1f $keep_out_top] um: [expr {[llength $intruders] ? $intruders : "none"}]"

# Channels and the SRAMs beside them, west to east, as {name west_edge east_edge}.
set north_row {}
foreach inst [concat $coupling_stores $variable_stores $tree_stores] {
  set box [$inst getBBox]
  lappend north_row [list [$inst getName] [microns [$box xMin]] [microns [$box xMax]]]
}
set north_row [lsort -real -index 1 $north_row]

if {$arrangement eq "corners"} {
  # Two channels of equal width carry the coupling stores' read buses, one
  # on each side of the chain's stores, which stand at the centre.
  set expected_mouths 2
  set west_channel [expr {[lindex $north_row 1 1] - [lindex $north_row 0 2]}]
  set east_channel [expr {[lindex $north_row 3 1] - [lindex $north_row 2 2]}]
  set pair_centre  [expr {([lindex $north_row 1 1] + [lindex $north_row 2 2]) / 2.0}]
  result [expr {$west_channel >= 30.0 && abs($west_channel - $east_channel) <= 0.5}] "coupling channels" \
    [format "%.2f and %.2f um wide, at least 30 and equal expected" $west_channel $east_channel]
  result [expr {abs($pair_centre - $core_centre) <= 0.5}] "chain stores centred" \
    [format "pair centre at %.2f um, core centre %.2f um" $pair_centre $core_centre]
} else {
  set expected_mouths 2
  set west_store [[lindex $coupling_stores 0] getBBox]
  set east_store [[lindex $coupling_stores 1] getBBox]
  set channel_width [expr {[microns [$east_store xMin]] - [microns [$west_store xMax]]}]
  result [expr {abs($channel_width - 40.0) <= 0.5}] "coupling channel" [format "%.2f um wide, 40 expected" $channel_width]
}

# The tree store, which draws the highest current density, lies under a row
# of the card's bumps: 4 rows over the die's height, with 16 um pads.
set die_height [microns [$die dy]]
set tree_box   [[lindex $tree_stores 0] getBBox]
set under_row  0
for {set row 0} {$row < 4} {incr row} {
  set pad_centre [expr {($row + 0.5) * $die_height / 4.0}]
  if {[microns [$tree_box yMin]] <= $pad_centre - 8.0 && [microns [$tree_box yMax]] >= $pad_centre + 8.0} {
    set under_row 1
  }
}
result $under_row "tree store under bumps" \
  [format "tree store from %.2f to %.2f um, pad rows of 16 um every %.2f um" \
     [microns [$tree_box yMin]] [microns [$tree_box yMax]] [expr {$die_height / 4.0}]]

# Each channel mouth is a soft blockage, which thins the logic but does not
# bar it, so its cells may cover at most 20% of it, a third of the density
# that the placer aims at elsewhere.
set mouths 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  incr mouths
  set box  [$blockage getBBox]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [microns $dx] * [microns $dy]}]
    }
  }
  set share [expr {100.0 * $area / ([microns [$box getDX]] * [microns [$box getDY]])}]
  result [expr {$share <= 20.0}] "keep-out mouth $mouths" \
    [format "%.1f%% covered at (%.1f, %.1f), 20%% at most" $share [microns [$box xMin]] [microns [$box yMin]]]
}
result [expr {$mouths == $expected_mouths}] "keep-out mouths" "$mouths channel mouth blockages, $expected_mouths expected"

# ==========================================================================
# Pins
# ==========================================================================

proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern [regsub {\[\d+\]$} $name {}]]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set pin_pairs {
  load_in_valid     load_out_valid
  load_in_data      load_out_data
  load_in_ready     load_out_ready
  xw_in_req         xe_out_req
  xw_in_energy      xe_out_energy
  xw_in_beta        xe_out_beta
  xw_in_rand        xe_out_rand
  xw_in_step        xe_out_step
  xw_in_live        xe_out_live
  xw_in_odd         xe_out_odd
  xw_out_live       xe_in_live
  xw_out_ack        xe_in_ack
  xw_out_energy     xe_in_energy
  xw_out_beta       xe_in_beta
  xw_out_step       xe_in_step
}

set pairs     0
set faults    {}
foreach {west_base east_base} $pin_pairs {
  set west_names [ports $west_base]
  set east_names [ports $east_base]
  if {![llength $west_names] || [llength $west_names] != [llength $east_names]} {
    lappend faults "$west_base/$east_base do not pair"
    continue
  }
  foreach west $west_names east $east_names {
    incr pairs
    lassign [pin_of $west] west_layer wx1 wy1 wx2 wy2
    lassign [pin_of $east] east_layer ex1 ey1 ex2 ey2
    if {$west_layer eq "" || $east_layer eq ""} {
      lappend faults "$west or $east unplaced"
      continue
    }
    set west_offset [microns [expr {$wy1 + $wy2 - 2 * [$die yMin]}]]
    set east_offset [microns [expr {$ey1 + $ey2 - 2 * [$die yMin]}]]
    if {$wx1 != [$die xMin]}                   { lappend faults "$west not on the west edge" }
    if {$ex2 != [$die xMax]}                   { lappend faults "$east not on the east edge" }
    if {$west_layer ne $east_layer}            { lappend faults "$west on $west_layer, $east on $east_layer" }
    if {$west_offset != $east_offset}          { lappend faults "$west and $east at different offsets" }
    if {$west_layer ni {M4 M6}}                { lappend faults "$west on $west_layer" }
    set y [expr {[microns [expr {($wy1 + $wy2) / 2}]]}]
    if {$y < $band_bottom - 0.1 || $y > $band_top + 0.1} { lappend faults "$west outside the band" }
  }
}
result [expr {![llength $faults]}] "pins west and east" \
  "$pairs pairs on M4/M6, 10 to 60 um above the core: [expr {[llength $faults] ? [lrange $faults 0 4] : "identical offsets and layers"}]"

set south_faults {}
set south_pins [concat [ports ahb_h*] clk rst_n hclk hresetn scan_en test_mode [ports scan_in] [ports scan_out]]
foreach name $south_pins {
  lassign [pin_of $name] layer x1 y1 x2 y2
  if {$layer eq ""} {
    lappend south_faults "$name unplaced"
  } elseif {$layer ne "M5" || $y1 != [$die yMin] || abs([microns [expr {($x1 + $x2) / 2}]] - $core_centre) > 40.0} {
    lappend south_faults "$name on $layer at [microns $x1]"
  }
}
result [expr {![llength $south_faults]}] "pins south" \
  "[llength $south_pins] pins on M5 within 40 um of the south centre: [expr {[llength $south_faults] ? [lrange $south_faults 0 4] : "all"}]"

# ==========================================================================
# Exchange link registers
# ==========================================================================

# Every link register sits within 10 um of its pin, because the link leaves
# about 390 ps inside the block.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The registers behind a port, through at most three cells.
proc link_registers {bterm} {
  set found    {}
  set frontier [list [$bterm getNet]]
  set input    [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 4 && [llength $frontier] && ![llength $found]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set far {}
set links 0
foreach name [concat [ports xw_*] [ports xe_*]] {
  set bterm [$block findBTerm $name]
  set registers [link_registers $bterm]
  if {![llength $registers]} {
    lappend far "$name (no register)"
    continue
  }
  lassign [pin_of $name] layer x1 y1 x2 y2
  foreach register $registers {
    incr links
    set box [$register getBBox]
    set dx [microns [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]]
    set dy [microns [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]]
    if {hypot($dx, $dy) > 10.0} {
      lappend far [format "%s (%.1f um)" $name [expr {hypot($dx, $dy)}]]
    }
  }
}
result [expr {![llength $far]}] "link registers" \
  "$links registers within 10 um of their pins: [expr {[llength $far] ? [lrange $far 0 4] : "all"}]"

# ==========================================================================
# Scan chains
# ==========================================================================

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The next scan flop or scan output along a net, through buffers that the
# stitch or repair put in.
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return {}
}

set chains      0
set chained     0
set chain_fault {}
foreach name [ports scan_in] {
  set index [regsub {^scan_in\[(\d+)\]$} $name {\1}]
  set step  [next_on_chain [[$block findBTerm $name] getNet]]
  set roots {}
  set length 0
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    incr length
    if {$length > 100000} {
      break
    }
    if {[string match tern_sync* [[$flop getModule] getName]] || [string match tern_reset_sync* [[$flop getModule] getName]]} {
      lappend chain_fault "chain $index holds synchronizer [$flop getName]"
    }
    set root [clock_root [$flop findITerm CLK]]
    if {$root ni $roots} {
      lappend roots $root
    }
    set step [next_on_chain [[$flop findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$index\]"]} {
    lappend chain_fault "chain $index does not end on scan_out\[$index\]"
    continue
  }
  if {[llength $roots] != 1} {
    lappend chain_fault "chain $index mixes clocks $roots"
  }
  incr chains
  incr chained $length
  puts [format "      chain %2d  %5d flops  %s" $index $length $roots]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set module [[$inst getModule] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![string match tern_sync* $module] && ![string match tern_reset_sync* $module]} {
    lappend plain_flops [$inst getName]
  }
}
if {$chained != $scan_flops} {
  lappend chain_fault "$chained of $scan_flops scan flops on chains"
}
if {[llength $plain_flops]} {
  lappend chain_fault "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}
result [expr {$chains == 16 && ![llength $chain_fault]}] "scan chains" \
  "$chains of 16 chains, $chained flops: [expr {[llength $chain_fault] ? [lrange $chain_fault 0 4] : "one clock each, synchronizers off"}]"

# ==========================================================================
# Routing layers
# ==========================================================================

set layers {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)" $config -> value]} {
    dict set layers $variable $value
  } else {
    dict set layers $variable unset
  }
}
result [expr {[dict get $layers MIN_ROUTING_LAYER] eq "M2" && [dict get $layers MAX_ROUTING_LAYER] eq "M7"}] \
  "routing layers" "signals on [dict get $layers MIN_ROUTING_LAYER] to [dict get $layers MAX_ROUTING_LAYER], M2 to M7 expected"

# M8 and M9 carry supply only, so no signal pin may use them.
set high_signals {}
foreach bterm [$block getBTerms] {
  lassign [pin_of [$bterm getName]] layer
  if {$layer in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
    lappend high_signals [$bterm getName]
  }
}
result [expr {![llength $high_signals]}] "supply layers" \
  "signal pins on M8/M9: [expr {[llength $high_signals] ? [lrange $high_signals 0 4] : "none"}]"

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures} {
  puts "check_floorplan: $failures checks failed on $odb_file"
  exit 1
}
puts "check_floorplan: all checks passed on $odb_file"
