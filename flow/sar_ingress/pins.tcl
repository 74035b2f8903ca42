# ----------------------------------------------------------------------------
# pins.tcl    sar_ingress pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pin_place.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$width / 2.0}]
set corridor $::env(CORRIDOR_X)

# ----------------------------------------------------------------------------
# West edge: ingress client
# ----------------------------------------------------------------------------

# The top joins each chip pin to the pin at the same height here
set ingress [concat ing_valid ing_ready [bits ing_trib 6] [bits ing_bytes 5] [bits ing_data 255]]
place_span [lreverse $ingress] west 1.0 [expr {$height - 1.0}]

# ----------------------------------------------------------------------------
# East edge: fabric transmit, plane 0 to the north
# ----------------------------------------------------------------------------

set fabric {}
for {set plane 3} {$plane >= 0} {incr plane -1} {
  set low  [expr {64 * $plane}]
  set high [expr {$low + 63}]
  lappend fabric "fab_tx_credit\[$plane\]" "fab_tx_sof\[$plane\]" "fab_tx_valid\[$plane\]"
  lappend fabric {*}[lreverse [bits fab_tx_data $high $low]]
}
place_span $fabric east 1.0 [expr {$height - 1.0}]

# ----------------------------------------------------------------------------
# North edge: scan, under the chip's APB and scan pins
# ----------------------------------------------------------------------------

# In the top's corridor, east of the macro row
set scan [concat scan_en [bits scan_in 7] [bits scan_out 7]]
place_span $scan north [expr {$corridor - 2.0}] [expr {$corridor + 2.0}]

# ----------------------------------------------------------------------------
# South edge: the top channel
# ----------------------------------------------------------------------------

# Clock at mid-length below the root buffer. Each unit's reset enters at
# the middle of its placed cells, where the top puts its synchronizer flop,
# and the port and plane resets at the two ends, because each also gates an
# output pin. The unit positions are those of the first placement of run
# r35 scaled to the 588 um core. The register bus and counters enter
# between the spray and header logic, the time base west of the middle, on
# its way to the port and the packer.
place_span clk                   south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_span [bits time_ing 44]    south 190.0 216.0
place_span rst_ing_port          south 20.0 21.0
place_span rst_ing_packer        south 220.0 221.0
place_span rst_cell_asm          south 375.0 376.0
place_span rst_tx_spray          south 413.0 414.0
place_span rst_cell_header       south 528.0 529.0

set register_bus [concat rb_req_spray rb_req_header rb_we [bits rb_addr 15] [bits rb_wdata 31] \
  rb_ack_spray [bits rb_rdata_spray 31] rb_err_spray rb_ack_header [bits rb_rdata_header 31] rb_err_header]
place_span [concat $register_bus [bits cnt_tx_cell 3] cnt_ing_drop] south 420.0 480.0

# Plane resets and link state at the east end
place_span [concat [bits rst_tx_plane 3] [bits link_up 3]] south [expr {$width - 34.0}] [expr {$width - 26.0}]

check_pins_placed
