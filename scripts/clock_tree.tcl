# ==========================================================================
# clock_tree.tcl    Core clock insertion delay and skew at SS
# ==========================================================================
#
#   ODB=build/tern_sa/results/asap7/tern_sa/base/4_cts.odb [SPEF=file.spef] \
#     openroad -no_init -no_splash -exit scripts/clock_tree.tcl

set insertion_limit 350.0
set skew_limit      80.0

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/tern_sa/results/asap7/tern_sa/base/4_cts.odb"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7

proc fail {message} {
  puts "CLOCK_TREE FAIL: $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# ==========================================================================
# Tree cells behind the clk port
# ==========================================================================

# Walk the clock network through buffers, inverters and clock gates. The flow
# builds no tree before CTS, so a database without one is refused here.
set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL" || [$clk_port getNet] eq "NULL"} {
  fail "port clk is missing or not connected"
}
set pending    [list [$clk_port getNet]]
set visited    [dict create]
set tree_cells 0
set gates      0
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      incr tree_cells
    } elseif {[regexp {^ICG} $master]} {
      incr gates
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$tree_cells == 0} {
  fail "no clock buffers behind clk ($gates clock gates), so no tree has been built in $odb_file"
}

# ==========================================================================
# Timing at the slow corner
# ==========================================================================

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one SS library for $group ${vt}VT, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

set ::clock_tree_built 1
read_sdc constraints/tern_sa_func.sdc

# Estimated wires follow the flow's own setting for the tree, which runs on M5.
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    fail "no SPEF at $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ==========================================================================
# Arrivals at the core_clk registers
# ==========================================================================

# Only standard-cell flops count for insertion and skew.
set scale [expr {[sta::unit_scale time] / 1e-12}]
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list [expr {$arrival * $scale}] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  fail "no core_clk registers found"
}

set sorted   [lsort -real -index 0 $arrivals]
set earliest [lindex $sorted 0]
set latest   [lindex $sorted end]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set insertion [expr {$sum / [llength $arrivals]}]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# The SRAMs are clocked ahead of the registers by a planned offset, which
# is reported apart from the registers' skew. Each SRAM clock pin must
# arrive before the registers' mean.
set srams {}
foreach inst [$block getInsts] {
  if {![regexp {^fake} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend srams [list [expr {$insertion - $arrival * $scale}] [get_full_name $pin]]
  }
}
if {[llength $srams] != 5} {
  fail "found [llength $srams] SRAM clock pins, not 5"
}

# ==========================================================================
# Report
# ==========================================================================

puts "database      $odb_file"
puts "parasitics    $parasitics"
puts "tree cells    $tree_cells buffers and inverters, $gates clock gates"
puts "registers     [llength $arrivals]"
puts [format "earliest      %7.1f ps  %s" {*}$earliest]
puts [format "latest        %7.1f ps  %s" {*}$latest]
puts [format "insertion     %7.1f ps  (limit %.0f)" $insertion $insertion_limit]
puts [format "skew          %7.1f ps  (limit %.0f)" $skew $skew_limit]
foreach entry [lsort -real -index 0 $srams] {
  puts [format "SRAM offset   %7.1f ps  %s" {*}$entry]
}

set misses {}
if {$insertion > $insertion_limit} {
  lappend misses [format "insertion %.1f ps" $insertion]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps" $skew]
}
set offsets [lsort -real -index 0 $srams]
set least   [lindex $offsets 0 0]
set most    [lindex $offsets end 0]
if {$least <= 0} {
  lappend misses [format "SRAM clock pin %s %.1f ps after the registers' mean" [lindex $offsets 0 1] [expr {-$least}]]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts [format "CLOCK_TREE PASS: insertion %.1f ps, skew %.1f ps over %d registers, SRAM clock pins %.1f to %.1f ps ahead" \
  $insertion $skew [llength $arrivals] $least $most]
