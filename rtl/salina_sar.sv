// ----------------------------------------------------------------------------
// salina_sar.sv    ODU segmentation and reassembly slice, top level
// ----------------------------------------------------------------------------

module salina_sar (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Ingress client
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [6:0]   ing_trib,
  input  logic [5:0]   ing_bytes,
  input  logic [255:0] ing_data,

  // Egress client
  output logic         egr_valid,
  output logic [6:0]   egr_trib,
  output logic         egr_sof,
  output logic         egr_lost,
  output logic [255:0] egr_data,

  // Fabric transmit
  output logic [3:0]   fab_tx_valid,
  output logic [3:0]   fab_tx_sof,
  output logic [255:0] fab_tx_data,
  input  logic [3:0]   fab_tx_credit,

  // Fabric receive
  input  logic [3:0]   fab_rx_valid,
  input  logic [3:0]   fab_rx_sof,
  input  logic [255:0] fab_rx_data,
  output logic [3:0]   fab_rx_credit,

  // Fabric link state
  output logic [3:0]   fab_up,
  input  logic [3:0]   fab_peer_up,

  // Time base
  input  logic [47:0]  tbase_time,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import sar_pkg::*;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset has one second-stage flop for each unit and plane, so
  // that each reset tree spans one unit, and one for the gate of egr_valid
  // beside its pin. Every copy leaves reset at the same edge.
  localparam int CORE_RESETS = 20;

  logic [CORE_RESETS-1:0] core_rst;
  logic                   prst;

  reset_sync #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst      (core_rst)
  );

  reset_sync u_apb_reset (
    .clk      (apb_pclk),
    .rst_in_n (apb_presetn),
    .rst      (prst)
  );

  wire              rst_csr         = core_rst[0];
  wire              rst_ing_port    = core_rst[1];
  wire              rst_ing_packer  = core_rst[2];
  wire              rst_cell_asm    = core_rst[3];
  wire              rst_cell_header = core_rst[4];
  wire              rst_tx_spray    = core_rst[5];
  wire              rst_pool_write  = core_rst[6];
  wire              rst_reorder     = core_rst[7];
  wire              rst_pool        = core_rst[8];
  wire              rst_playout     = core_rst[9];
  wire              rst_egr_port    = core_rst[10];
  wire [PLANES-1:0] rst_tx_plane    = core_rst[14:11];
  wire [PLANES-1:0] rst_rx_plane    = core_rst[18:15];
  wire              rst_egr_valid   = core_rst[19];

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  logic [TIME_W-1:0] time_ing;
  logic [TIME_W-1:0] time_egr;

  time_base u_time_base (
    .clk        (clk),
    .tbase_time (tbase_time),
    .time_ing   (time_ing),
    .time_egr   (time_egr)
  );

  // --------------------------------------------------------------------------
  // APB and registers
  // --------------------------------------------------------------------------

  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_err;
  logic        apb_up;
  logic        core_up;

  logic        rb_we;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_req_spray;
  logic        rb_ack_spray;
  logic [31:0] rb_rdata_spray;
  logic        rb_err_spray;
  logic        rb_req_header;
  logic        rb_ack_header;
  logic [31:0] rb_rdata_header;
  logic        rb_err_header;
  logic        rb_req_reorder;
  logic        rb_ack_reorder;
  logic [31:0] rb_rdata_reorder;
  logic        rb_err_reorder;
  logic        rb_req_playout;
  logic        rb_ack_playout;
  logic [31:0] rb_rdata_playout;
  logic        rb_err_playout;

  logic [PLANES-1:0] cnt_tx_cell;
  logic [PLANES-1:0] cnt_rx_cell;
  logic              cnt_late;
  logic              cnt_dup;
  logic              cnt_window;
  logic              cnt_lost;
  logic              cnt_relock;
  logic              cnt_abort;
  logic              cnt_ing_drop;
  logic              cnt_egr_drop;

  apb_slave u_apb_slave (
    .apb_pclk    (apb_pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_err   (cross_err),
    .apb_up      (apb_up),
    .core_up     (core_up)
  );

  csr u_csr (
    .clk              (clk),
    .rst              (rst_csr),
    .scan_en          (scan_en),
    .cross_req        (cross_req),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .cross_err        (cross_err),
    .apb_up           (apb_up),
    .core_up          (core_up),
    .rb_req_spray     (rb_req_spray),
    .rb_req_header    (rb_req_header),
    .rb_req_reorder   (rb_req_reorder),
    .rb_req_playout   (rb_req_playout),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack_spray     (rb_ack_spray),
    .rb_rdata_spray   (rb_rdata_spray),
    .rb_err_spray     (rb_err_spray),
    .rb_ack_header    (rb_ack_header),
    .rb_rdata_header  (rb_rdata_header),
    .rb_err_header    (rb_err_header),
    .rb_ack_reorder   (rb_ack_reorder),
    .rb_rdata_reorder (rb_rdata_reorder),
    .rb_err_reorder   (rb_err_reorder),
    .rb_ack_playout   (rb_ack_playout),
    .rb_rdata_playout (rb_rdata_playout),
    .rb_err_playout   (rb_err_playout),
    .cnt_tx_cell      (cnt_tx_cell),
    .cnt_rx_cell      (cnt_rx_cell),
    .cnt_late         (cnt_late),
    .cnt_dup          (cnt_dup),
    .cnt_window       (cnt_window),
    .cnt_lost         (cnt_lost),
    .cnt_relock       (cnt_relock),
    .cnt_abort        (cnt_abort),
    .cnt_ing_drop     (cnt_ing_drop),
    .cnt_egr_drop     (cnt_egr_drop)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [PLANES-1:0] link_up;
  logic              egr_valid_flop;

  sar_ingress u_ingress (
    .clk             (clk),
    .rst_ing_port    (rst_ing_port),
    .rst_ing_packer  (rst_ing_packer),
    .rst_cell_asm    (rst_cell_asm),
    .rst_cell_header (rst_cell_header),
    .rst_tx_spray    (rst_tx_spray),
    .rst_tx_plane    (rst_tx_plane),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_trib        (ing_trib),
    .ing_bytes       (ing_bytes),
    .ing_data        (ing_data),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_sof      (fab_tx_sof),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_credit   (fab_tx_credit),
    .link_up         (link_up),
    .time_ing        (time_ing[HDR_TIME_W-1:0]),
    .rb_req_spray    (rb_req_spray),
    .rb_req_header   (rb_req_header),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack_spray    (rb_ack_spray),
    .rb_rdata_spray  (rb_rdata_spray),
    .rb_err_spray    (rb_err_spray),
    .rb_ack_header   (rb_ack_header),
    .rb_rdata_header (rb_rdata_header),
    .rb_err_header   (rb_err_header),
    .cnt_tx_cell     (cnt_tx_cell),
    .cnt_ing_drop    (cnt_ing_drop),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  sar_egress u_egress (
    .clk              (clk),
    .rst_rx_plane     (rst_rx_plane),
    .rst_pool_write   (rst_pool_write),
    .rst_reorder      (rst_reorder),
    .rst_pool         (rst_pool),
    .rst_playout      (rst_playout),
    .rst_egr_port     (rst_egr_port),
    .egr_valid        (egr_valid_flop),
    .egr_trib         (egr_trib),
    .egr_sof          (egr_sof),
    .egr_lost         (egr_lost),
    .egr_data         (egr_data),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_sof       (fab_rx_sof),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_credit    (fab_rx_credit),
    .fab_up           (fab_up),
    .fab_peer_up      (fab_peer_up),
    .link_up          (link_up),
    .time_egr         (time_egr),
    .rb_req_reorder   (rb_req_reorder),
    .rb_req_playout   (rb_req_playout),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack_reorder   (rb_ack_reorder),
    .rb_rdata_reorder (rb_rdata_reorder),
    .rb_err_reorder   (rb_err_reorder),
    .rb_ack_playout   (rb_ack_playout),
    .rb_rdata_playout (rb_rdata_playout),
    .rb_err_playout   (rb_err_playout),
    .cnt_rx_cell      (cnt_rx_cell),
    .cnt_late         (cnt_late),
    .cnt_dup          (cnt_dup),
    .cnt_window       (cnt_window),
    .cnt_lost         (cnt_lost),
    .cnt_relock       (cnt_relock),
    .cnt_abort        (cnt_abort),
    .cnt_egr_drop     (cnt_egr_drop),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  // --------------------------------------------------------------------------
  // Egress valid
  // --------------------------------------------------------------------------

  // The valid flop clears only at a clock edge, so its own reset copy also
  // gates the output, which is then low from the fall of rst_n. The gate
  // sits beside the pin and moves with it in revision B.
  assign egr_valid = egr_valid_flop & ~rst_egr_valid;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chain 16 and the top's part of chain 15 are stitched by the flow
  assign scan_out[16] = 1'b0;

endmodule
