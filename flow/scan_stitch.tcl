# ----------------------------------------------------------------------------
# scan_stitch.tcl    stitch the scan chains by placed location
# ----------------------------------------------------------------------------

# The partition's clk flops form SCAN_CLK_CHAINS chains of equal count in
# bands from south to north. Each chain runs from its scan pins to one end
# of the strip and back, past the pins to the other end and back, so that
# its first and last flops lie beside its pins. In slices from west to
# east, the chains of the far slices drove 640 um of wire to their scan_out
# pins, which are timed in the functional mode (run r35). The script runs
# in a session of its own on the globally placed database and writes it
# back only when every chain is stitched.

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan_procs.tcl

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk     { lappend core_flops $inst }
    default { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  }
}

# ----------------------------------------------------------------------------
# Scan enable and chains
# ----------------------------------------------------------------------------

set scan_en [input_net scan_en]
foreach inst $core_flops {
  [$inst findITerm SE] connect $scan_en
}

# A buffer tree by location ahead of the resizer
set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set large [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
tree_level $scan_en 1 12  $small 48
tree_level $scan_en 2 60  $large 32
tree_level $scan_en 3 220 $large 32

set core_chains $::env(SCAN_CLK_CHAINS)
set by_y {}
foreach inst $core_flops {
  lappend by_y [list [lindex [$inst getLocation] 1] $inst]
}
set by_y  [lsort -integer -index 0 $by_y]
set count [llength $by_y]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last  [expr {($index + 1) * $count / $core_chains - 1}]
  set slice {}
  foreach item [lrange $by_y $first $last] {
    lappend slice [lindex $item 1]
  }
  set chain [safe_end [loop_from $slice $::env(CORRIDOR_X)]]
  stitch $index $chain
  puts $report "chain $index clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

puts "scan_stitch: [llength $core_flops] clk flops in $core_chains chains"

# Port buffers that placement added have open supply pins until now
global_connect

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
