# ==========================================================================
# port_drive.tcl    Fixed port drive of the three interfaces
# ==========================================================================
#
# Tern-SA architecture plan, section 12.4, and the macro specification's
# port drive: every signal port of the load stream, the exchange link and
# AHB-Lite gets one buffer of a fixed size next to its pin. An input buffer
# drives only the port's former loads (its register or its handshake
# logic), and an output buffer is driven only by the port's former driver.
# The buffers are placed and fixed before global placement, and marked
# dont_touch with their pin nets, so that neither the placer's buffer
# removal, port buffering nor repair moves, resizes or removes them. Both
# speed grades run this same file, so the chip team sees the same pin
# capacitance and drive in either.
#
# ORFS sources this file from PRE_GLOBAL_PLACE_TCL, inside a procedure.

global block dbu row_gaps row_list site_w
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sizes from the slow corner's delay tables (doc/plan.rst, port drive):
# BUFx4f takes 0.98 fF at the pin and drives the 4 to 10 fF inside the
# block in 26 to 33 ps; BUFx12f drives the budgets' 4 fF in 23 ps, and its
# delay grows by 38 ps from the views' smallest table load, 1.44 fF, to
# their largest, 92.16 fF (BUFx2, the flow's own choice in release 1.1:
# 230 ps).
set input_cell  BUFx4f_ASAP7_75t_L
set output_cell BUFx12f_ASAP7_75t_L
set patterns    {load_* xw_* xe_* ahb_*}

proc port_drive_microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set input_master  [[ord::get_db] findMaster $input_cell]
set output_master [[ord::get_db] findMaster $output_cell]
if {$input_master eq "NULL" || $output_master eq "NULL"} {
  error "port_drive.tcl: no master $input_cell or $output_cell"
}

set core   [$block getCoreArea]
set rows   [$block getRows]
set site_w [[[lindex $rows 0] getSite] getWidth]
set row_h  [[[lindex $rows 0] getSite] getHeight]

set buffers {}
set unloaded {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched} continue

  set net   [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    # An input that the RTL leaves unread has no net to drive.
    lappend unloaded $name
    continue
  }
  if {[$net isDoNotTouch]} {
    error "port_drive.tcl: $name is already held, the file ran twice"
  }

  set stem   [regsub -all {[^A-Za-z0-9]+} $name _]
  set stem   [string trimright $stem _]
  set buffer [odb::dbInst_create $block [expr {$input ? $input_master : $output_master}] port_drive_$stem]
  set inner  [odb::dbNet_create $block port_drive_${stem}_net]

  # Every cell pin moves to the inner net; the port's own net keeps its
  # name and joins the port to the buffer alone.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Start at the pin, pulled inside the core; the legalizer below takes
  # each buffer to the nearest free site.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_h)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
  $net setDoNotTouch 1
  # Held through global placement as well, because its timing-driven repair
  # stops with RSZ-3006 when it tries to buffer ahead of a held buffer.
  # regions.tcl releases it before repair.
  if {!$input} {
    $inner setDoNotTouch 1
  }
  lappend buffers [list $buffer $bterm $x $y]
}

# Each buffer goes to the free site nearest its pin. Free means on a row
# and clear of every fixed cell (taps, SRAMs and the buffers placed before
# it); the cells that global placement will move are not counted. The
# stock legalizer, run with every other cell locked, had not ended after
# 15 minutes on release 1.1's placement.
# Free intervals of each row, in database units.
set row_gaps {}
set row_list {}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    lappend fixed [$inst getBBox]
  }
}
set index 0
foreach row $rows {
  set rbox [$row getBBox]
  set taken {}
  foreach box $fixed {
    if {[$box yMax] <= [$rbox yMin] || [$box yMin] >= [$rbox yMax]} continue
    if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set gaps {}
  set from [$rbox xMin]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval left right
    if {$left > $from} { lappend gaps [list $from $left] }
    set from [expr {max($from, $right)}]
  }
  if {$from < [$rbox xMax]} { lappend gaps [list $from [$rbox xMax]] }
  dict set row_gaps $index $gaps
  lappend row_list [list $index [$rbox yMin] [$rbox xMin] [$row getOrient]]
  incr index
}

proc port_drive_place {buffer x y} {
  global row_gaps row_list site_w
  set width [[$buffer getMaster] getWidth]
  set best ""
  foreach entry $row_list {
    lassign $entry index row_y row_x orient
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach gap [dict get $row_gaps $index] {
      lassign $gap left right
      if {$right - $left < $width} continue
      # Nearest site-aligned position inside the gap.
      set cx [expr {min(max($x, $left), $right - $width)}]
      set cx [expr {$row_x + (($cx - $row_x) / $site_w) * $site_w}]
      if {$cx < $left} { incr cx $site_w }
      if {$cx + $width > $right} continue
      set cost [expr {$dy + abs($cx - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $cx $row_y $orient $gap]
      }
    }
  }
  if {$best eq ""} {
    error "port_drive.tcl: no free site for [$buffer getName]"
  }
  lassign $best cost index cx row_y orient gap
  $buffer setOrient $orient
  $buffer setLocation $cx $row_y
  $buffer setPlacementStatus FIRM
  # The buffer splits its gap.
  set gaps {}
  foreach other [dict get $row_gaps $index] {
    if {$other eq $gap} {
      lassign $gap left right
      if {$cx > $left} { lappend gaps [list $left $cx] }
      if {$cx + $width < $right} { lappend gaps [list [expr {$cx + $width}] $right] }
    } else {
      lappend gaps $other
    }
  }
  dict set row_gaps $index $gaps
}

set worst 0.0
set total 0.0
foreach entry $buffers {
  lassign $entry buffer bterm x0 y0
  port_drive_place $buffer $x0 $y0
  lassign [$buffer getLocation] x y
  set moved [port_drive_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  set worst [expr {max($worst, $moved)}]
  set total [expr {$total + $moved}]
}
# Supply pins first: global_connect skips an instance marked dont_touch.
global_connect
foreach entry $buffers {
  [lindex $entry 0] setDoNotTouch 1
}

set count [llength $buffers]
if {!$count} {
  error "port_drive.tcl: no port of $patterns was buffered"
}
puts [format "port_drive.tcl: %d port buffers fixed at their pins (%s in, %s out), legalized up to %.2f um from the pin's site (mean %.2f um)" \
  $count $input_cell $output_cell $worst [expr {$total / $count}]]
if {[llength $unloaded]} {
  puts "port_drive.tcl: no buffer on the unread inputs [join $unloaded {, }]"
}
