# ----------------------------------------------------------------------------
# scan_stitch.tcl    top flops into chains 15 and 16
# ----------------------------------------------------------------------------

# Chains 0 to 15 run through the partitions, which the top joins to the
# chip's scan pins by wire. The top's own clk flops extend chain 15 after
# it leaves sar_egress, and its apb_pclk flops form chain 16.

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_procs.tcl

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk      { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default  { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  }
}

set scan_en [input_net scan_en]
foreach inst [concat $core_flops $apb_flops] {
  [$inst findITerm SE] connect $scan_en
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain 15 leaves sar_egress on its scan_out[7] and ends at the chip pin
set egress_end [[[$block findInst u_egress] findITerm {scan_out[7]}] getNet]
if {$egress_end eq "NULL"} {
  error "scan_stitch: sar_egress's scan_out\[7\] is open"
}
set chain [safe_end [snake $core_flops]]
stitch 15 $chain $egress_end

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain 15 clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] after sar_egress"

set chain [safe_end [snake $apb_flops]]
stitch 16 $chain
puts $report "chain 16 apb_pclk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
close $report

puts "scan_stitch: [llength $core_flops] clk flops after chain 15 of sar_egress, [llength $apb_flops] apb_pclk flops in chain 16"

global_connect

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
