# ==========================================================================
# pdn_vias.tcl    Supply vias on the SRAMs' M4 stripes, inside the stripes
# ==========================================================================

# The SRAMs' M4 supply stripes are 96 nm tall, and pdngen sizes the M4 of
# each via onto them to the stripe (pdn.tcl gives these grids one row of
# cuts). Two rules of the kit's deck bound that M4:
#
# - At tern_pair, the SRAMs inside tern_sa's GDS are empty cells, so a
#   via's M4 stands alone there, and the deck forbids an M4 shape whose
#   vertical width is an even multiple of its minimum width of 24 nm
#   (M4.W.3): run T4 found 3,408 such markers on 96 nm vias.
# - At tern_sa, sign-off draws each SRAM's LEF pins, and a via whose M4
#   leaves its stripe bends the merged M4 (M4.AUX.3). R6 to R10 widened the
#   vias to 120 nm, which cleared M4.W.3 but let them stand 24 nm out of
#   the stripe: run E4 read 10 M4.AUX.3 markers at the north stripes.
#
# Each via whose M4 is an even multiple of 24 nm, 48 to 480 nm tall, is
# therefore narrowed to 72 nm, three times the minimum, which still encloses
# its single row of 24 nm cuts by 24 nm above and below (V4.M4.EN.1 asks
# for 11 nm). Its place and its M5 stay. Every M4-M5 via that touches an
# SRAM's supply stripe must then lie inside it, or this script stops.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set m4_step  [expr {round(0.024 * $dbu)}]
set m4_max   [expr {round(0.480 * $dbu)}]
set m4_to    [expr {round(0.072 * $dbu)}]
set fixed    0

proc layer_box {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return $box
    }
  }
  return ""
}

foreach via [$block getVias] {
  set box [layer_box $via M4]
  if {$box eq "" || [layer_box $via V4] eq ""} continue
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$height % $m4_step != 0 || $height / $m4_step % 2 != 0 || $height > $m4_max} continue
  if {![$via hasParams]} {
    error "pdn_vias: via [$via getName] has an M4 $height database units tall and no via parameters to change"
  }
  set params [$via getViaParams]
  if {[$params getNumCutRows] != 1} {
    error "pdn_vias: via [$via getName] has [$params getNumCutRows] rows of cuts, where pdn.tcl asks for one"
  }
  if {[[$params getBottomLayer] getName] ne "M4"} {
    error "pdn_vias: via [$via getName] has M4 as its top layer"
  }
  set cut [expr {[$params getYCutSize]}]
  $params setYBottomEnclosure [expr {($m4_to - $cut) / 2}]
  $via setViaParams $params
  set box [layer_box $via M4]
  set after [expr {[$box yMax] - [$box yMin]}]
  if {$after != $m4_to} {
    error "pdn_vias: via [$via getName] has an M4 $after database units tall, not $m4_to"
  }
  puts "pdn_vias: [$via getName] M4 $height -> $after database units tall"
  incr fixed
}
puts "pdn_vias: $fixed vias changed"

# ------------------------------------------------------------------ Check --

# The SRAMs' supply stripes, in the block's coordinates.
set stripes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "pdn_vias: [$inst getName] stands in $orient, which this check does not read"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        if {$orient eq "R0"} {
          set x0 [expr {$x + [$shape xMin]}]
          set x1 [expr {$x + [$shape xMax]}]
        } else {
          set x0 [expr {$x + $width - [$shape xMax]}]
          set x1 [expr {$x + $width - [$shape xMin]}]
        }
        lappend stripes [list $x0 [expr {$y + [$shape yMin]}] $x1 [expr {$y + [$shape yMax]}]]
      }
    }
  }
}
if {![llength $stripes]} {
  error "pdn_vias: no SRAM supply stripe found on M4"
}

set inside  0
set outside 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set box [layer_box $via M4]
      if {$box eq "" || [layer_box $via V4] eq ""} continue
      lassign [$sbox getViaXY] cx cy
      set vx0 [expr {$cx + [$box xMin]}]
      set vy0 [expr {$cy + [$box yMin]}]
      set vx1 [expr {$cx + [$box xMax]}]
      set vy1 [expr {$cy + [$box yMax]}]
      set touches 0
      set within  0
      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {$vx1 <= $x0 || $vx0 >= $x1 || $vy1 <= $y0 || $vy0 >= $y1} continue
        set touches 1
        if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} {
          set within 1
        }
      }
      if {!$touches} continue
      if {$within} {
        incr inside
      } else {
        incr outside
        puts "pdn_vias: $net via [$via getName] at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) leaves its SRAM stripe"
      }
    }
  }
}
puts "pdn_vias: $inside M4-M5 vias on SRAM stripes lie inside them, $outside do not"
if {$outside || !$inside} {
  error "pdn_vias: supply vias leave the SRAMs' M4 stripes"
}
