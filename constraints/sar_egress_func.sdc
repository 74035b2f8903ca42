# ----------------------------------------------------------------------------
# sar_egress_func.sdc    sar_egress functional mode constraints
# ----------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan off
# In functional mode the scan multiplexers pass D and the clock gates
# follow their enables, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so their own delays take
# twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Chip ports, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Egress client
# Set from revision B's budget of 470 ps and its longest top route, about
# 200 um around the southwest corner with repeaters and the top's reset
# gate of egr_valid (120 ps), so that revision B changes nothing here.
set egress_out [get_ports {egr_valid egr_trib[*] egr_sof egr_lost egr_data[*]}]
set_output_delay {*}$core -max 590 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# Fabric receive and link state
# Revision B's external 489 ps, and 10 ps for the top's wire to the pin.
set fabric_in  [get_ports {fab_rx_valid[*] fab_rx_sof[*] fab_rx_data[*] fab_peer_up[*]}]
set fabric_out [get_ports {fab_rx_credit[*] fab_up[*]}]
set_input_delay  {*}$core -max 499 $fabric_in
set_input_delay  {*}$core -min 0   $fabric_in
set_output_delay {*}$core -max 499 $fabric_out
set_output_delay {*}$core -min 0   $fabric_out

# ----------------------------------------------------------------------------
# Ports to the top, counted from the mean clock arrival
# ----------------------------------------------------------------------------

# Register bus from csr in the top channel
set rb_in  [get_ports {rb_req_reorder rb_req_playout rb_we rb_addr[*] rb_wdata[*]}]
set rb_out [get_ports {rb_ack_reorder rb_rdata_reorder[*] rb_err_reorder rb_ack_playout rb_rdata_playout[*] rb_err_playout}]
set_input_delay  {*}$core -max 200 $rb_in
set_input_delay  {*}$core -min 0   $rb_in
set_output_delay {*}$core -max 210 $rb_out
set_output_delay {*}$core -min 0   $rb_out

# Counter pulses to csr; the receive planes sit at the east end
set_output_delay {*}$core -max 400 [get_ports {cnt_rx_cell[*]}]
set_output_delay {*}$core -min 0   [get_ports {cnt_rx_cell[*]}]
set cnt_out [get_ports {cnt_late cnt_dup cnt_window cnt_lost cnt_relock cnt_abort cnt_egr_drop}]
set_output_delay {*}$core -max 150 $cnt_out
set_output_delay {*}$core -min 0   $cnt_out

# Time base copy and unit resets from flops in the top channel
set_input_delay {*}$core -max 100 [get_ports {time_egr[*]}]
set_input_delay {*}$core -min 0   [get_ports {time_egr[*]}]
set rst_in [get_ports {rst_rx_plane[*] rst_pool_write rst_reorder rst_pool rst_playout rst_egr_port}]
set_input_delay {*}$core -max 90 $rst_in
set_input_delay {*}$core -min 0  $rst_in

# Link state to the transmit planes of sar_ingress, through the top. The
# 913 ps are shared as 300 ps here, 5 ps across the channel and 608 ps in
# sar_ingress, whose spray logic it reaches 450 um west.
set_output_delay {*}$core -max 613 [get_ports {link_up[*]}]
set_output_delay {*}$core -min 0   [get_ports {link_up[*]}]

# Scan, 40% of the period as at the chip's pins, and 10 ps of top wire
set_input_delay  {*}$core -max 386.4 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$core -min 0     [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 386.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0     [get_ports {scan_out[*]}]
