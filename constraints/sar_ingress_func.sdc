# ----------------------------------------------------------------------------
# sar_ingress_func.sdc    sar_ingress functional mode constraints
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
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Chip ports, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ingress client
# The chip's 376 ps, and 10 ps for the top's wire to the pin.
set ingress_in [get_ports {ing_valid ing_trib[*] ing_bytes[*] ing_data[*]}]
set_input_delay  {*}$core -max 386 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 386 [get_ports ing_ready]
set_output_delay {*}$core -min 0   [get_ports ing_ready]

# Fabric transmit
# Revision B's external 489 ps, and 205 ps for the top's 339 um of wire and
# repeaters from the partition's east edge to the chip's east edge.
set fabric_in  [get_ports {fab_tx_credit[*]}]
set fabric_out [get_ports {fab_tx_valid[*] fab_tx_sof[*] fab_tx_data[*]}]
set_input_delay  {*}$core -max 694 $fabric_in
set_input_delay  {*}$core -min 0   $fabric_in
set_output_delay {*}$core -max 694 $fabric_out
set_output_delay {*}$core -min 0   $fabric_out

# ----------------------------------------------------------------------------
# Ports to the top, counted from the mean clock arrival
# ----------------------------------------------------------------------------

# Register bus from csr in the top channel
set rb_in  [get_ports {rb_req_spray rb_req_header rb_we rb_addr[*] rb_wdata[*]}]
set rb_out [get_ports {rb_ack_spray rb_rdata_spray[*] rb_err_spray rb_ack_header rb_rdata_header[*] rb_err_header}]
set_input_delay  {*}$core -max 200 $rb_in
set_input_delay  {*}$core -min 0   $rb_in
set_output_delay {*}$core -max 210 $rb_out
set_output_delay {*}$core -min 0   $rb_out

# Counter pulses to csr
set cnt_out [get_ports {cnt_tx_cell[*] cnt_ing_drop}]
set_output_delay {*}$core -max 150 $cnt_out
set_output_delay {*}$core -min 0   $cnt_out

# Time base copy and unit resets from flops in the top channel
set_input_delay {*}$core -max 100 [get_ports {time_ing[*]}]
set_input_delay {*}$core -min 0   [get_ports {time_ing[*]}]
set rst_in [get_ports {rst_ing_port rst_ing_packer rst_cell_asm rst_cell_header rst_tx_spray rst_tx_plane[*]}]
set_input_delay {*}$core -max 90 $rst_in
set_input_delay {*}$core -min 0  $rst_in

# Link state from the receive planes of sar_egress, through the top, where
# it leaves an AND of two flops 300 ps after the clock and takes 200 ps to
# cross the channel and run 330 um west to this partition's east end
set_input_delay {*}$core -max 500 [get_ports {link_up[*]}]
set_input_delay {*}$core -min 0   [get_ports {link_up[*]}]

# Scan, 40% of the period as at the chip's pins, and 10 ps of top wire
set_input_delay  {*}$core -max 386.4 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$core -min 0     [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 386.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0     [get_ports {scan_out[*]}]
