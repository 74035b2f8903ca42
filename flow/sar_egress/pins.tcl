# ----------------------------------------------------------------------------
# pins.tcl    sar_egress pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pin_place.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle $::env(CORRIDOR_X)

# ----------------------------------------------------------------------------
# West edge: egress client
# ----------------------------------------------------------------------------

# The top runs each pin's wire through its west margin to the chip pin,
# south of here in revision B
set egress [concat egr_valid egr_sof egr_lost [bits egr_trib 6] [bits egr_data 255]]
place_span [lreverse $egress] west 1.0 [expr {$height - 1.0}]

# ----------------------------------------------------------------------------
# East edge: fabric receive and link state, plane 0 to the north
# ----------------------------------------------------------------------------

set fabric {}
for {set plane 3} {$plane >= 0} {incr plane -1} {
  set low  [expr {64 * $plane}]
  set high [expr {$low + 63}]
  lappend fabric "fab_peer_up\[$plane\]" "fab_up\[$plane\]"
  lappend fabric "fab_rx_credit\[$plane\]" "fab_rx_sof\[$plane\]" "fab_rx_valid\[$plane\]"
  lappend fabric {*}[lreverse [bits fab_rx_data $high $low]]
}
place_span $fabric east 1.0 [expr {$height - 1.0}]

# ----------------------------------------------------------------------------
# North edge: the top channel
# ----------------------------------------------------------------------------

# Clock at mid-length below the root buffer. Each unit's reset enters at
# the middle of its placed cells (first placement of run r35: pool at
# 190 um, pool_write 570, playout 580, reorder 720), where the top puts its
# synchronizer flop, and the port and plane resets at the two ends,
# because each also gates an output pin. The register bus and counters
# enter between the playout and reorder logic, the time base beside
# pool_write and playout. Scan stays at the middle, beside sar_ingress's.
place_span clk                   north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_span [bits time_egr 47]    north 520.0 560.0
place_span rst_egr_port          north 20.0 21.0
place_span rst_pool              north 190.0 191.0
place_span rst_pool_write        north 565.0 566.0
place_span rst_playout           north 580.0 581.0
place_span rst_reorder           north 720.0 721.0

set register_bus [concat rb_req_reorder rb_req_playout rb_we [bits rb_addr 15] [bits rb_wdata 31] \
  rb_ack_reorder [bits rb_rdata_reorder 31] rb_err_reorder rb_ack_playout [bits rb_rdata_playout 31] rb_err_playout]
set counters [concat [bits cnt_rx_cell 3] cnt_late cnt_dup cnt_window cnt_lost cnt_relock cnt_abort cnt_egr_drop]
place_span [concat $register_bus $counters] north 600.0 660.0
place_span [concat scan_en [bits scan_in 7] [bits scan_out 7]] north [expr {$middle + 1.0}] [expr {$middle + 5.0}]

# Plane resets and link state at the east end
place_span [concat [bits rst_rx_plane 3] [bits link_up 3]] north [expr {$width - 34.0}] [expr {$width - 26.0}]

check_pins_placed
