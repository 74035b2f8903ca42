# ----------------------------------------------------------------------------
# pins.tcl    salina_sar chip pins, aligned with the partitions' pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pin_place.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$width / 2.0}]

# Each client and fabric bus spans the same heights as its partition's pins,
# in the same order, so that the top joins them by short straight wires
set ingress_y [lindex $::env(INGRESS_ORIGIN) 1]
set egress_y  [lindex $::env(EGRESS_ORIGIN) 1]
set ingress_h 112.86
set egress_h  104.22

# ----------------------------------------------------------------------------
# West edge: clients
# ----------------------------------------------------------------------------

set ingress [concat ing_valid ing_ready [bits ing_trib 6] [bits ing_bytes 5] [bits ing_data 255]]
place_span [lreverse $ingress] west [expr {$ingress_y + 1.0}] [expr {$ingress_y + $ingress_h - 1.0}]

set egress [concat egr_valid egr_sof egr_lost [bits egr_trib 6] [bits egr_data 255]]
place_span [lreverse $egress] west [expr {$egress_y + 1.0}] [expr {$egress_y + $egress_h - 1.0}]

# ----------------------------------------------------------------------------
# East edge: fabric planes, plane 0 to the north
# ----------------------------------------------------------------------------

set transmit {}
set receive  {}
for {set plane 3} {$plane >= 0} {incr plane -1} {
  set low  [expr {64 * $plane}]
  set high [expr {$low + 63}]
  lappend transmit "fab_tx_credit\[$plane\]" "fab_tx_sof\[$plane\]" "fab_tx_valid\[$plane\]"
  lappend transmit {*}[lreverse [bits fab_tx_data $high $low]]
  lappend receive "fab_peer_up\[$plane\]" "fab_up\[$plane\]"
  lappend receive "fab_rx_credit\[$plane\]" "fab_rx_sof\[$plane\]" "fab_rx_valid\[$plane\]"
  lappend receive {*}[lreverse [bits fab_rx_data $high $low]]
}
place_span $transmit east [expr {$ingress_y + 1.0}] [expr {$ingress_y + $ingress_h - 1.0}]
place_span $receive  east [expr {$egress_y + 1.0}]  [expr {$egress_y + $egress_h - 1.0}]

# ----------------------------------------------------------------------------
# North edge: APB and scan in the corridor over sar_ingress
# ----------------------------------------------------------------------------

# The corridor lies east of sar_ingress's macro row. The scan pins of
# chains 0 to 7 lie over sar_ingress's own scan pins.
set corridor [expr {[lindex $::env(INGRESS_ORIGIN) 0] + $::env(INGRESS_CORRIDOR_X)}]
set apb [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 15] \
  [bits apb_pwdata 31] [bits apb_prdata 31] apb_pready apb_pslverr]
set ingress_scan [concat scan_en [bits scan_in 7] [bits scan_out 7]]
set other_scan   [concat [bits scan_in 16 8] [bits scan_out 16 8]]
place_span $apb          north [expr {$corridor - 9.5}] [expr {$corridor - 2.5}]
place_span $ingress_scan north [expr {$corridor - 2.0}] [expr {$corridor + 2.0}]
place_span $other_scan   north [expr {$corridor + 2.5}] [expr {$corridor + 6.5}]

# ----------------------------------------------------------------------------
# South edge: time base, clock and reset at mid-length
# ----------------------------------------------------------------------------

set south [concat [bits tbase_time 47 24] clk rst_n [bits tbase_time 23 0]]
place_span $south south [expr {$middle - 12.0}] [expr {$middle + 12.0}]

check_pins_placed
