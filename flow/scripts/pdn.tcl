# ==========================================================================
# pdn.tcl    Power grid of tern_sa, M1 to M9
# ==========================================================================

# ---------------------------------------------------- Global connections --

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- Core grid --

# The M9 straps are the block's supply pins, fed from the card's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# R3 read a static drop of 3.15% at the bump sites against 1.5%, worst at
# the tree stores and in the logic beside them. On R3's placement, a trial
# grid with the tree store grid below, M7 at twice the density, M8 and M9 at
# 2.0 um and M5 and M6 one width step up read 1.36% on VSS and 1.34% on VDD
# (a scratch analysis with the same sources and cell powers, not committed).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.600 -pitch 10.8 -offset 4.0

# The card's bumps stand in five columns across the die. Every column falls
# between the two straps of one M9 pair, so a pad lands on both rails. The
# pitch and offset follow from the die's width.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die_width    [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bump_columns 5
set m9_width     2.000
set m9_spacing   1.600
set m9_pitch     [expr {round($dbu * $die_width / $bump_columns / 4.0) / double($dbu)}]
set first_column [expr {$die_width / $bump_columns / 2.0 - $core_left}]
set m9_offset    [expr {fmod($first_column - $m9_spacing / 2.0 - $m9_width, $m9_pitch)}]
set m9_offset    [expr {round($dbu * $m9_offset) / double($dbu)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between these straps break the ASAP7 cut spacing rules
# (V6 spacing, and the V8 shapes in the GDS), so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------ SRAM grids --

# Every SRAM has its supply on M4 stripes, which the core's M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1

# The tree store draws 1 mW in 8.4 by 28 um, the SRAMs' highest density,
# and the core's M5 straps cross it only once or twice, so its current ran
# along its own M4 stripes: R3 read 22.1 mV at its supply pins against
# 12.8 mV at the worst cell. M5 straps every 1.08 um take its M4 stripes up
# at every crossing.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5} -max_rows 1
add_pdn_connect -grid regfile -layers {M5 M6}

# ------------------------------------------------------- Layer resistance --

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
