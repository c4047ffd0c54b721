# ==========================================================================
# regions.tcl    Exchange link regions and port buffers at their pins
# ==========================================================================

# The regions are set after global placement and before repair, so that
# detailed placement moves the cells into them. Set before, they make the
# global placer diverge (GPL-0305), because it counts the channel mouths'
# blockages into every region's fixed area.

global block dbu core_left core_bottom site_width row_height
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Inner nets of the output port buffers, held through global placement
# (port_drive.tcl)
set released 0
foreach inst [$block getInsts] {
  if {![string match port_drive_* [$inst getName]]} continue
  set inner [[$inst findITerm A] getNet]
  if {$inner ne "NULL" && [$inner isDoNotTouch] && [llength [$inner getBTerms]] == 0} {
    $inner setDoNotTouch 0
    incr released
  }
}
puts "regions.tcl: $released inner nets of output port buffers released for repair"

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc ports {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Cells from a port to its registers, through at most three cells (port
# buffer, reset gate, polarity inverter), fanning out to at most four loads.
proc port_cells {bterm} {
  set cells    {}
  set frontier [list [$bterm getNet]]
  set input    [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set reached {}
      foreach iterm [$net getITerms] {
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lappend reached [$iterm getInst]
        }
      }
      if {[llength $reached] > 4} continue
      foreach inst $reached {
        lappend cells $inst
        if {[is_register $inst]} continue
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set row         [lindex [$block getRows] 0]
set site_width  [microns [[$row getSite] getWidth]]
set row_height  [microns [[$row getSite] getHeight]]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]

# Region edges fall on whole sites and rows, or the legalizer leaves cells
# off the rows.
proc on_rows {value} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($value - $core_bottom) / $row_height) * $row_height}]
}

proc on_sites {value} {
  global core_left site_width
  return [expr {$core_left + round(($value - $core_left) / $site_width) * $site_width}]
}

# The region reaches 8 um in from the pins, which leaves room in y for a
# register beside its pin within the 10 um that the link allows.
set band_bottom [on_rows [expr {$core_bottom + 9.0}]]
set band_top    [on_rows [expr {$core_bottom + 61.0}]]
set reach       8.0

set west_box [list $core_left $band_bottom [on_sites [expr {[microns [$die xMin]] + $reach}]] $band_top]
set east_box [list [on_sites [expr {[microns [$die xMax]] - $reach}]] $band_bottom $core_right $band_top]

# Each cell starts level with its own pin, and the legalizer spreads them.
proc pin_height {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

foreach side {west east} prefix {xw_* xe_*} box [list $west_box $east_box] {
  set region [odb::dbRegion_create $block exchange_$side]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region exchange_$side]

  set members {}
  foreach bterm [ports $prefix] {
    set y [on_rows [pin_height $bterm]]
    foreach inst [port_cells $bterm] {
      if {[lsearch -exact $members $inst] >= 0} continue
      # The fixed port drive (port_drive.tcl) stays at its pin.
      if {[$inst getPlacementStatus] in {FIRM FIXED}} continue
      lappend members $inst
      $group addInst $inst
      set width [microns [[$inst getMaster] getWidth]]
      set x [expr {$side eq "west" ? [lindex $box 0] + 1.0 : [lindex $box 2] - 1.0 - $width}]
      $inst setLocation [dbu [on_sites $x]] [dbu $y]
    }
  }
  puts "regions.tcl: [llength $members] cells of the $side exchange link held within $reach um of their pins"
}

# ==========================================================================
# Port buffers at their pins
# ==========================================================================

# Global placement leaves each port buffer where its wires pull it, and in
# R5 the input buffers of load_in_data sat 80 to 93 um inside the block: the
# pin's net was a long wire, which the views can give only as a lumped pin
# load (21.1 fF at load_in_data[5]). Flat timing of tern_pair, which sees
# the wire's resistance, read such pins up to 21.6 ps away from the views.
# Every other signal port's buffer therefore starts level with its pin at
# the core's edge, and the legalizer takes it to the nearest free site. Its
# pin net is then held (dont_touch), so that later repair buffers the
# buffer's other net, inside the block, and never the pin's.
#
# A scratch placement on R6's global placement (flow bccb7a0 and this
# section) moved 381 buffers and held 637 pin nets; after repair and
# legalization every held buffer sat within 16.2 um of its pin (mean
# 5.1 um), against up to 77.6 um (mean 9.3 um) in R6's own placement.

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set inst  [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
    return ""
  }
  return $inst
}

set core_top   [microns [$core yMax]]
set moved      0
set held       0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set inst [port_buffer_of $bterm]
  if {$inst eq ""} continue
  [$bterm getNet] setDoNotTouch 1
  incr held
  if {[$inst getGroup] ne "NULL"} continue
  if {[$inst getPlacementStatus] in {FIRM FIXED}} continue

  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [microns [[$inst getMaster] getWidth]]
  set x     [expr {min(max($x, $core_left), $core_right - $width)}]
  set y     [expr {min(max($y, $core_bottom), $core_top - $row_height)}]
  $inst setLocation [dbu [on_sites $x]] [dbu [on_rows $y]]
  incr moved
}
puts "regions.tcl: $moved port buffers moved to their pins, $held pin nets held"
