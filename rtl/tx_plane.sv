// ----------------------------------------------------------------------------
// tx_plane.sv    fabric transmit repeaters and port flops
// ----------------------------------------------------------------------------

module tx_plane
  import sar_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               link_up,

  // Beats from the serializer
  input  logic               beat_valid,
  input  logic               beat_sof,
  input  logic [BEAT_W-1:0]  beat_data,

  // Fabric port
  output logic               fab_tx_valid,
  output logic               fab_tx_sof,
  output logic [BEAT_W-1:0]  fab_tx_data,
  input  logic               fab_tx_credit,

  // Returned credits to the sprayer
  output logic               credit_pulse
);

  // --------------------------------------------------------------------------
  // Beat path: two repeater stages, then the port flops
  // --------------------------------------------------------------------------

  logic               near_valid;
  logic               near_sof;
  logic [BEAT_W-1:0]  near_data;
  logic               far_valid;
  logic               far_sof;
  logic [BEAT_W-1:0]  far_data;
  logic               port_valid;

  // Beats already on their way east are dropped while the link is down
  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      near_valid   <= 1'b0;
      near_sof     <= 1'b0;
      far_valid    <= 1'b0;
      far_sof      <= 1'b0;
      port_valid   <= 1'b0;
      fab_tx_sof   <= 1'b0;
    end else begin
      near_valid   <= beat_valid;
      near_sof     <= beat_sof;
      far_valid    <= near_valid;
      far_sof      <= near_sof;
      port_valid   <= far_valid;
      fab_tx_sof   <= far_sof;
    end
  end

  always_ff @(posedge clk) begin
    near_data   <= beat_data;
    far_data    <= near_data;
    fab_tx_data <= far_data;
  end

  // The reset clears the port flop only at a clock edge, so it also gates the
  // output, which is then low from the fall of rst_n
  assign fab_tx_valid = port_valid & ~rst;

  // --------------------------------------------------------------------------
  // Credit path: port flop, then two repeater stages west
  // --------------------------------------------------------------------------

  logic               credit_port;
  logic               credit_far;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_port  <= 1'b0;
      credit_far   <= 1'b0;
      credit_pulse <= 1'b0;
    end else begin
      credit_port  <= fab_tx_credit;
      credit_far   <= credit_port;
      credit_pulse <= credit_far;
    end
  end

endmodule
