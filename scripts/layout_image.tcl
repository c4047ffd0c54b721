# ==========================================================================
# layout_image.tcl    Layout pictures of a placed or final database
# ==========================================================================

read_db $::env(ODB)

set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "routed"}]

# ---------------------------------------------------------------- Placed --

# Supply, signal wires and the rows are hidden. The placement density map
# then shows the channels and the pin bands against the SRAMs, which are
# drawn with their outlines, and the soft blockages mark the channel mouths.
if {$view eq "placed"} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# ------------------------------------------------------------- Instances --

# A top whose area is all hardened instances reads as one block in the
# density map, so its placed picture shows the instances by name, the port
# buffers around them and the pins, without wires.
if {$view eq "instances"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

# ---------------------------------------------------------------- Routed --

# The supply straps on M7 to M9 would cover the cells and SRAMs, so those
# layers are left out, with the supply nets on the lower layers.
if {$view eq "routed"} {
  foreach layer {M7 M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}

save_image -area $area -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
exit
