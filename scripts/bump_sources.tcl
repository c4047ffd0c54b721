# ==========================================================================
# bump_sources.tcl    Supply source points under the card's bumps
# ==========================================================================
#
#   ODB=build/tern_sa/results/asap7/tern_sa/base/2_floorplan.odb \
#     openroad -no_init -no_splash -exit scripts/bump_sources.tcl
#
# Prints the [power] sources of signoff/tern_sa.toml. The bump grid is that
# of the plan, section 6.2: 6 columns by 4 rows over the outline, VDD where
# column and row add up to an even number and VSS elsewhere.

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/tern_sa/results/asap7/tern_sa/base/2_floorplan.odb"}]

proc fail {message} {
  puts "BUMP_SOURCES FAIL: $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Bump grid
# ==========================================================================

set die        [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns    5
set rows       4
set pitch_x    [expr {$die_width / $columns}]
set pitch_y    [expr {$die_height / $rows}]
set pad        16.0
set points     5

# ==========================================================================
# M9 straps of each rail
# ==========================================================================

# Each strap as {left right bottom top} in microns.
foreach rail {VDD VSS} {
  set straps($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($rail) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                  [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps($rail)]} {
    fail "no M9 strap on $rail"
  }
}

# ==========================================================================
# Source points
# ==========================================================================

# Points run along the strap of the bump's rail that lies nearest the bump
# centre, over the length that the pad covers.
foreach rail {VDD VSS} {
  set found($rail) {}
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $pitch_x}]
    set y [expr {($row + 0.5) * $pitch_y}]
    set best ""
    foreach strap $straps($rail) {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2.0}]
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
      if {$bottom > $y - $pad / 2 || $top < $y + $pad / 2} continue
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
    if {$best eq ""} {
      fail [format "no %s strap under the bump at %.3f %.3f" $rail $x $y]
    }
    for {set point 0} {$point < $points} {incr point} {
      set offset [expr {($point - ($points - 1) / 2.0) * ($pad - 2.0) / ($points - 1)}]
      lappend found($rail) [format {["M9", %.3f, %.3f]} $best [expr {$y + $offset}]]
    }
  }
}

foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  foreach entry $found($rail) {
    puts "  $entry,"
  }
  puts "\]"
}
