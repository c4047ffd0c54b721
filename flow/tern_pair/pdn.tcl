# ==========================================================================
# pdn.tcl    Power grid of tern_pair, ring rails to macro straps
# ==========================================================================

global block dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------- Global connections --

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- Ring grid --

set core        [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# A pitch near the wanted one that puts the last strap pair as far inside
# the far core edge as the first is inside the near one, so that both side
# strips and both end strips of the ring get a pair.
proc even_pitch {span offset pair wanted} {
  set reach [expr {$span - 2 * $offset - $pair}]
  set count [expr {max(1, round($reach / $wanted))}]
  return [expr {floor($reach / $count * 1000) / 1000.0}]
}

set edge_offset 1.0

define_pdn_grid -name ring -voltage_domains CORE

add_pdn_stripe -grid ring -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring -layer M5 -width 0.120 -spacing 0.072 -offset $edge_offset \
  -pitch [even_pitch $core_width  $edge_offset 0.312 5.4]
add_pdn_stripe -grid ring -layer M6 -width 0.288 -spacing 0.096 -offset $edge_offset \
  -pitch [even_pitch $core_height $edge_offset 0.672 5.4]
add_pdn_stripe -grid ring -layer M7 -width 0.544 -spacing 0.544 -offset $edge_offset \
  -pitch [even_pitch $core_width  $edge_offset 1.632 10.8]
# The side strips carry the exchange ports' buffers, about 130 on each
# edge of a 50 um band, fed only along M7 from the M8 straps at south and
# north. With one M7 pair there, the BUFx6f port buffers of run T6 dropped
# VDD by 0.525% at input224 against the 0.5% share, so each side strip
# gets a second pair, 3.6 um inside the core's edge.
set side_offset 3.6
add_pdn_stripe -grid ring -layer M7 -width 0.544 -spacing 0.544 -offset $side_offset \
  -pitch [expr {floor(($core_width - 2 * $side_offset - 1.632) * 1000) / 1000.0}] -number_of_straps 2
add_pdn_stripe -grid ring -layer M8 -width 1.600 -spacing 1.600 -offset $edge_offset \
  -pitch [even_pitch $core_height $edge_offset 4.800 $core_height]

add_pdn_connect -grid ring -layers {M1 M2}
add_pdn_connect -grid ring -layers {M2 M5}
add_pdn_connect -grid ring -layers {M5 M6}
add_pdn_connect -grid ring -layers {M7 M8}

# Default via arrays between these straps break the ASAP7 cut spacing rules
# (V6 spacing, and the V8 shapes in the GDS), so the cut pitch is widened.
add_pdn_connect -grid ring -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------- Macro straps --

# pdngen puts no strap over a macro, so the M9 straps are drawn here. Each
# lies on one of the macros' M9 supply pins and runs the full height of the
# die, across the south and north strips of the ring, where the ring's M8
# straps meet it. The straps are also the supply pins of tern_pair.
set tech [[ord::get_db] getTech]
set m9   [$tech findLayer M9]
set die  [$block getDieArea]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin   [odb::dbBPin_create $bterm]
  set swire [odb::dbSWire_create $net ROUTED]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] origin_x origin_y
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} continue
        set left  [expr {[$box xMin] + $origin_x}]
        set right [expr {[$box xMax] + $origin_x}]
        odb::dbSBox_create $swire $m9 $left [$die yMin] $right [$die yMax] STRIPE
        odb::dbBox_create $pin $m9 $left [$die yMin] $right [$die yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}

# The drawn straps join the ring grid as an existing grid.
define_pdn_grid -name macro_straps -existing
add_pdn_connect -grid ring -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------ Layer resistance --

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
