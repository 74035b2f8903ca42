// ----------------------------------------------------------------------------
// egr_port.sv    egress client output flops
// ----------------------------------------------------------------------------

module egr_port
  import sar_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Read return from the pool
  input  logic                ret_valid,
  input  logic [TRIB_W-1:0]   ret_trib,
  input  logic                ret_sof,
  input  logic                ret_lost,
  input  logic [WORD_W-1:0]   ret_data,

  // Egress client
  output logic                egr_valid,
  output logic [TRIB_W-1:0]   egr_trib,
  output logic                egr_sof,
  output logic                egr_lost,
  output logic [WORD_W-1:0]   egr_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_trib  <= '0;
      egr_sof   <= 1'b0;
      egr_lost  <= 1'b0;
    end else begin
      egr_valid <= ret_valid;
      if (ret_valid) begin
        egr_trib <= ret_trib;
      end
      egr_sof   <= ret_valid & ret_sof;
      egr_lost  <= ret_valid & ret_lost;
    end
  end

  // Data loads only with a word, and a lost word carries zero
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (ret_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst || ret_lost) begin
      egr_data <= '0;
    end else begin
      egr_data <= ret_data;
    end
  end

endmodule
