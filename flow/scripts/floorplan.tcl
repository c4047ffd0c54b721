# ==========================================================================
# floorplan.tcl    Macro, pin and region placement for tern_sa
# ==========================================================================

# ORFS sources hooks inside a procedure, so shared names are global.
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2.0}]

set die        [$block getDieArea]
set die_left   [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right  [microns [$die xMax]]

# ==========================================================================
# SRAMs
# ==========================================================================

# Instances of a master, in name order, so that store 0 and chain 0 come
# first whatever the hierarchy is called.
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

proc place_sram {inst left bottom orientation} {
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

set coupling_stores [instances_of fakeram7_256x256]
set variable_stores [instances_of fakeram_256x128]
set tree_stores     [instances_of fakeregfile_64x64]
if {[llength $coupling_stores] != 2 || [llength $variable_stores] != 1 || [llength $tree_stores] != 1} {
  error "floorplan.tcl: expected 2 coupling, 1 variable and 1 tree store, found\
         [llength $coupling_stores], [llength $variable_stores] and [llength $tree_stores]"
}
set variable_store [lindex $variable_stores 0]
set tree_store     [lindex $tree_stores 0]

set coupling_width [width_of [lindex $coupling_stores 0]]
set variable_width [width_of $variable_store]
set tree_width     [width_of $tree_store]
set row_bottom     [expr {$core_top - [height_of [lindex $coupling_stores 0]]}]
set variable_bottom [expr {$core_top - [height_of $variable_store]}]
set tree_bottom    [expr {$core_top - [height_of $tree_store]}]

# Two SRAMs stand at least two halos apart.
set macro_gap 4.0

# The arrangement is chosen by TERN_FLOORPLAN: corners (coupling stores in
# the north corners, the chain's stores at the north centre) or centre
# (coupling stores around one channel at the north centre, the chain's
# stores in the north-west corner).
set arrangement [expr {[info exists ::env(TERN_FLOORPLAN)] ? $::env(TERN_FLOORPLAN) : "corners"}]

# Each mouth is {left right}, the span of a channel's south opening.
set mouths {}

if {$arrangement eq "corners"} {
  # coupling stores in the corners, pins facing inward
  place_sram [lindex $coupling_stores 0] $core_left $row_bottom MY
  place_sram [lindex $coupling_stores 1] [expr {$core_right - $coupling_width}] $row_bottom R0

  # The variable store's pins face the west channel and the tree store's the
  # east one, so each channel carries one coupling store's read bus and one
  # of the chain's stores. The pair is centred, which puts both under the
  # centre column of the card's bumps.
  set pair_width [expr {$variable_width + $macro_gap + $tree_width}]
  set pair_left  [expr {$core_centre - $pair_width / 2.0}]
  set pair_right [expr {$pair_left + $pair_width}]

  place_sram $variable_store $pair_left $variable_bottom R0
  place_sram $tree_store [expr {$pair_right - $tree_width}] $tree_bottom MY

  lappend mouths [list [expr {$core_left + $coupling_width}] $pair_left]
  lappend mouths [list $pair_right [expr {$core_right - $coupling_width}]]
} elseif {$arrangement eq "centre"} {
  # coupling stores, pins facing the channel
  set channel_width 40.0
  set channel_left  [expr {$core_centre - $channel_width / 2.0}]
  set channel_right [expr {$core_centre + $channel_width / 2.0}]

  place_sram [lindex $coupling_stores 0] [expr {$channel_left - $coupling_width}] $row_bottom MY
  place_sram [lindex $coupling_stores 1] $channel_right $row_bottom R0

  # The variable store sits in the north-west corner with its pins facing
  # inward, and the tree store hangs midway in the gap to coupling store 0.
  place_sram $variable_store $core_left $variable_bottom MY

  set side_gap    [expr {$channel_left - $coupling_width - $core_left - $variable_width}]
  set tree_offset [expr {($side_gap - $tree_width) / 2.0}]
  place_sram $tree_store [expr {$core_left + $variable_width + $tree_offset}] $tree_bottom MY

  lappend mouths [list $channel_left $channel_right]
  lappend mouths [list [expr {$core_left + $variable_width}] [expr {$channel_left - $coupling_width}]]
} else {
  error "floorplan.tcl: TERN_FLOORPLAN is $arrangement, corners or centre expected"
}

# ==========================================================================
# Channel mouths
# ==========================================================================

# Soft blockages thin out the logic under the channels' south openings,
# because every read bus leaves its channel there. Hard ones would clash with
# the end caps and taps of the rows beneath, which the legalizer rejects.
set mouth_depth 8.0
set mouth_high  [expr {$row_bottom - 2.0}]
set mouth_low   [expr {$mouth_high - $mouth_depth}]

foreach mouth $mouths {
  lassign $mouth left right
  create_blockage -soft -region [list $left $mouth_low $right $mouth_high]
}

# ==========================================================================
# Load and exchange pins
# ==========================================================================

# Ports whose name, less any bit index, matches a pattern, buses in bit order.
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

# Snap a coordinate to the nearest track of a layer, across the track grid.
proc on_track {layer_name value across} {
  global block
  set tech  [[ord::get_db] getTech]
  set grid  [$block findTrackGrid [$tech findLayer $layer_name]]
  set pattern [expr {$across eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  set index [expr {round(([dbu $value] - $origin) / double($step))}]
  return [microns [expr {$origin + $index * $step}]]
}

# Each west port faces the east port that it meets across an abutment.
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

set west_pins {}
set east_pins {}
foreach {west east} $pin_pairs {
  set west_names [ports $west]
  set east_names [ports $east]
  if {[llength $west_names] == 0 || [llength $west_names] != [llength $east_names]} {
    error "floorplan.tcl: ports $west and $east do not pair up"
  }
  lappend west_pins {*}$west_names
  lappend east_pins {*}$east_names
}

# The band runs 10 to 60 um above the core's south edge, alternating M4 and
# M6 so that pins of one layer stand about 0.39 um apart.
set band_bottom [expr {$core_bottom + 10.0}]
set band_top    [expr {$core_bottom + 60.0}]
set band_step   [expr {($band_top - $band_bottom) / ([llength $west_pins] - 1)}]
set pin_length  0.4

foreach west $west_pins east $east_pins index [lsearch -all $west_pins *] {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  set y     [on_track $layer [expr {$band_bottom + $index * $band_step}] y]
  place_pin -pin_name $west -layer $layer -location [list $die_left $y] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_right $y] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
}

# ==========================================================================
# South pins
# ==========================================================================

# The core clock pin sits at the centre, the host interface to its west and
# the test pins to its east.
set west_of_clock [concat [ports ahb_h*] hclk hresetn]
set east_of_clock [concat rst_n test_mode scan_en [ports scan_in] [ports scan_out]]
set south_pins    [concat $west_of_clock clk $east_of_clock]
set clock_index   [llength $west_of_clock]
set south_pitch   0.384

foreach name $south_pins index [lsearch -all $south_pins *] {
  set x [on_track M5 [expr {$core_centre + ($index - $clock_index) * $south_pitch}] x]
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
