// ----------------------------------------------------------------------------
// rx_plane.sv    fabric receive plane, deserializer and credit return
// ----------------------------------------------------------------------------

module rx_plane
  import sar_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Fabric port
  input  logic                fab_rx_valid,
  input  logic                fab_rx_sof,
  input  logic [BEAT_W-1:0]   fab_rx_data,
  output logic                fab_rx_credit,
  output logic                fab_up,
  input  logic                fab_peer_up,
  output logic                link_up,

  // Cells to pool_write, with the tributary of a header in the port flop
  output logic                hdr_next_valid,
  output logic [TRIB_W-1:0]   hdr_next_trib,
  output logic                hdr_valid,
  output logic [BEAT_W-1:0]   hdr_data,
  output logic                word_valid,
  output logic [1:0]          word_index,
  output logic [WORD_W-1:0]   word_data,
  output logic                cell_abort,

  // Counter pulse
  output logic                cnt_rx_cell
);

  localparam int GAP_LIMIT = 63;

  // ==========================================================================
  // Port flops and link state
  // ==========================================================================

  logic              valid_q;
  logic              sof_q;
  logic [BEAT_W-1:0] data_q;
  logic              peer_up_q;
  logic              up_q;
  logic              credit_q;
  logic              link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= 1'b0;
      sof_q     <= 1'b0;
      peer_up_q <= 1'b0;
      up_q      <= 1'b0;
      link_q    <= 1'b0;
    end else begin
      valid_q   <= fab_rx_valid;
      sof_q     <= fab_rx_sof;
      peer_up_q <= fab_peer_up;
      up_q      <= 1'b1;
      link_q    <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= fab_rx_data;
  end

  assign link_up = up_q & peer_up_q;

  // The reset clears the port flops only at a clock edge, so it also gates
  // the outputs, which are then low from the fall of rst_n
  assign fab_up        = up_q & ~rst;
  assign fab_rx_credit = credit_q & ~rst;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  logic       in_cell;
  logic [3:0] beat;
  logic [5:0] gap;

  logic beat_in;
  logic start;
  logic payload;
  logic last_beat;
  logic gap_expired;
  logic abort;
  logic abort_link_up;

  // A beat counts by the link state of the cycle in which it was on the
  // port, one cycle behind link_up, so a beat that meets the fall of
  // fab_peer_up still belongs to the link
  assign beat_in     = valid_q & link_q;
  assign start       = beat_in & sof_q;
  assign payload     = beat_in & ~sof_q & in_cell;
  assign last_beat   = payload & (beat == 4'd15);
  assign gap_expired = in_cell & ~beat_in & (gap == 6'(GAP_LIMIT));
  assign abort       = in_cell & (start | gap_expired | ~link_q);

  // A cell cut short while the link stays up still used one credit. After a
  // one-cycle fall the abort lands with link_up high again, and link_q tells
  // it apart, since link-up already returns every credit
  assign abort_link_up = abort & link_q & link_up;

  assign hdr_next_valid = start;
  assign hdr_next_trib  = data_q[HDR_TRIB_LSB +: TRIB_W];

  // ==========================================================================
  // Cell state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_cell <= 1'b0;
      beat    <= 4'd0;
      gap     <= 6'd0;
    end else if (!link_q) begin
      in_cell <= 1'b0;
      beat    <= 4'd0;
      gap     <= 6'd0;
    end else if (start) begin
      in_cell <= 1'b1;
      beat    <= 4'd0;
      gap     <= 6'd0;
    end else if (payload) begin
      in_cell <= ~last_beat;
      beat    <= beat + 4'd1;
      gap     <= 6'd0;
    end else if (in_cell) begin
      in_cell <= ~gap_expired;
      gap     <= gap + 6'd1;
    end
  end

  // ==========================================================================
  // Deserializer
  // ==========================================================================

  // One clock gate per lane, for the word and for the header, so that each
  // register loads without a hold select
  logic [3:0]             lane_load;
  logic [3:0]             lane_clk;
  logic                   hdr_clk;
  logic [BEAT_W-1:0]      lanes [3];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_load[k] = payload & (beat[1:0] == 2'(k));

    clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (lane_load[k]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (lane_clk[k])
    );

    if (k < 3) begin : g_hold
      logic [BEAT_W-1:0]  lane;

      always_ff @(posedge lane_clk[k]) begin
        lane <= data_q;
      end

      assign lanes[k] = lane;
    end
  end

  always_ff @(posedge lane_clk[3]) begin
    word_data  <= {data_q, lanes[2], lanes[1], lanes[0]};
    word_index <= beat[3:2];
  end

  clock_gate u_hdr_gate (
    .clk     (clk),
    .enable  (start),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_data <= data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid   <= 1'b0;
      word_valid  <= 1'b0;
      cell_abort  <= 1'b0;
      cnt_rx_cell <= 1'b0;
    end else begin
      hdr_valid   <= start;
      word_valid  <= lane_load[3];
      cell_abort  <= abort;
      cnt_rx_cell <= last_beat;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Pulses are spaced by a low cycle, so a peer that counts edges and one
  // that counts high cycles both see every credit
  logic [2:0] credit_owed;
  logic       credit_send;

  assign credit_send = link_up & (credit_owed != 3'd0) & ~credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed   <= 3'd0;
      credit_q      <= 1'b0;
    end else if (!link_up) begin
      credit_owed   <= 3'd0;
      credit_q      <= 1'b0;
    end else begin
      credit_owed   <= credit_owed
                     + (link_q ? 3'd0 : 3'(RX_CREDITS))
                     + {2'b00, last_beat | abort_link_up}
                     - {2'b00, credit_send};
      credit_q      <= credit_send;
    end
  end

endmodule
