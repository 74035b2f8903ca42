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
  // that each reset tree spans one unit. Every copy leaves reset at the same
  // edge.
  localparam int CORE_RESETS = 19;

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
  // Ingress
  // --------------------------------------------------------------------------

  logic                   word_valid;
  logic [TRIB_W-1:0]      word_trib;
  logic [5:0]             word_bytes;
  logic [WORD_W-1:0]      word_data;
  logic [HDR_TIME_W-1:0]  word_time;
  logic                   word_time_late;
  logic                   word_take;
  logic [TRIBS-1:0]       trib_enable;

  logic                   done_valid;
  logic [TRIB_W-1:0]      done_trib;
  logic [HDR_TIME_W-1:0]  done_time;

  logic                   asm_read_valid;
  logic                   asm_read_half;
  logic [5:0]             asm_read_row;
  logic [WORD_W-1:0]      asm_read_data;
  logic                   asm_full_valid;
  logic [2:0]             asm_full_bank;
  logic [5:0]             asm_full_row;
  logic [WORD_W-1:0]      asm_full_data;
  logic                   asm_res_valid;
  logic                   asm_res_half;
  logic [5:0]             asm_res_row;
  logic [WORD_W-1:0]      asm_res_data;
  logic                   asm_must_valid;
  logic                   asm_must_half;
  logic [1:0]             asm_buffer_busy;
  logic [1:0]             asm_buffer_full;

  logic [TRIB_W-1:0]      table_trib;
  logic [7:0]             prefetch_valid;
  logic                   alloc_valid;
  logic [2:0]             alloc_bank;
  logic [TRIB_W-1:0]      alloc_trib;
  logic [1:0]             alloc_pos;
  logic [5:0]             alloc_row;
  logic [17:0]            map_rows;
  logic [FINAL_WORDS-1:0] final_valid;
  logic [FINAL_WORDS*TRIB_W-1:0] final_tribs;

  logic                   queue_valid;
  logic [TRIB_W-1:0]      queue_trib;
  logic [17:0]            queue_rows;
  logic                   queue_pop;
  logic                   disp_valid;
  logic [TRIB_W-1:0]      disp_trib;
  logic [17:0]            disp_rows;
  logic [1:0]             disp_rot;
  logic                   disp_ready;
  logic                   disp_go;
  logic                   ctx_ready;
  logic                   ctx_busy;
  logic [63:0]            header;
  logic [CELL_WORDS*WORD_W-1:0] cell_data;

  logic [PLANES-1:0]        link_up;
  logic [PLANES-1:0]        credit_pulse;
  logic [PLANES-1:0]        beat_valid;
  logic [PLANES-1:0]        beat_sof;
  logic [PLANES*BEAT_W-1:0] beat_data;

  ing_port u_ing_port (
    .clk            (clk),
    .rst            (rst_ing_port),
    .scan_en        (scan_en),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_trib       (ing_trib),
    .ing_bytes      (ing_bytes),
    .ing_data       (ing_data),
    .time_ing       (time_ing[HDR_TIME_W-1:0]),
    .word_valid     (word_valid),
    .word_trib      (word_trib),
    .word_bytes     (word_bytes),
    .word_data      (word_data),
    .word_time      (word_time),
    .word_time_late (word_time_late),
    .word_take      (word_take)
  );

  ing_packer #(
    .FINALS          (FINAL_WORDS)
  ) u_ing_packer (
    .clk             (clk),
    .rst             (rst_ing_packer),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_trib       (word_trib),
    .word_bytes      (word_bytes),
    .word_data       (word_data),
    .word_time       (word_time),
    .word_time_late  (word_time_late),
    .word_take       (word_take),
    .time_ing        (time_ing[HDR_TIME_W-1:0]),
    .trib_enable     (trib_enable),
    .cnt_ing_drop    (cnt_ing_drop),
    .table_trib      (table_trib),
    .done_valid      (done_valid),
    .done_trib       (done_trib),
    .done_time       (done_time),
    .prefetch_valid  (prefetch_valid),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_trib      (alloc_trib),
    .alloc_pos       (alloc_pos),
    .alloc_row       (alloc_row),
    .final_valid     (final_valid),
    .final_tribs     (final_tribs),
    .ctx_busy        (ctx_busy),
    .disp_valid      (disp_valid),
    .disp_go         (disp_go),
    .disp_trib       (disp_trib),
    .asm_read_valid  (asm_read_valid),
    .asm_read_half   (asm_read_half),
    .asm_read_row    (asm_read_row),
    .asm_read_data   (asm_read_data),
    .asm_full_valid  (asm_full_valid),
    .asm_full_bank   (asm_full_bank),
    .asm_full_row    (asm_full_row),
    .asm_full_data   (asm_full_data),
    .asm_res_valid   (asm_res_valid),
    .asm_res_half    (asm_res_half),
    .asm_res_row     (asm_res_row),
    .asm_res_data    (asm_res_data),
    .asm_must_valid  (asm_must_valid),
    .asm_must_half   (asm_must_half),
    .asm_buffer_busy (asm_buffer_busy),
    .asm_buffer_full (asm_buffer_full)
  );

  cell_asm #(
    .FINALS         (FINAL_WORDS)
  ) u_cell_asm (
    .clk         (clk),
    .rst         (rst_cell_asm),
    .scan_en     (scan_en),
    .read_valid  (asm_read_valid),
    .read_half   (asm_read_half),
    .read_row    (asm_read_row),
    .read_data   (asm_read_data),
    .full_valid  (asm_full_valid),
    .full_bank   (asm_full_bank),
    .full_row    (asm_full_row),
    .full_data   (asm_full_data),
    .res_valid   (asm_res_valid),
    .res_half    (asm_res_half),
    .res_row     (asm_res_row),
    .res_data    (asm_res_data),
    .must_valid  (asm_must_valid),
    .must_half   (asm_must_half),
    .buffer_busy (asm_buffer_busy),
    .buffer_full    (asm_buffer_full),
    .prefetch_valid (prefetch_valid),
    .alloc_valid    (alloc_valid),
    .alloc_bank     (alloc_bank),
    .alloc_trib     (alloc_trib),
    .alloc_pos      (alloc_pos),
    .alloc_row      (alloc_row),
    .table_index    (table_trib[3:0]),
    .done_trib      (done_trib),
    .map_rows       (map_rows),
    .final_valid    (final_valid),
    .final_tribs    (final_tribs),
    .disp_valid     (disp_valid),
    .disp_trib      (disp_trib),
    .disp_rows      (disp_rows),
    .disp_rot       (disp_rot),
    .disp_ready     (disp_ready),
    .disp_go        (disp_go),
    .cell_data      (cell_data)
  );

  cell_header u_cell_header (
    .clk         (clk),
    .rst         (rst_cell_header),
    .scan_en     (scan_en),
    .rb_req      (rb_req_header),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack_header),
    .rb_rdata    (rb_rdata_header),
    .rb_err      (rb_err_header),
    .trib_enable (trib_enable),
    .table_index (table_trib[3:0]),
    .done_valid  (done_valid),
    .done_trib   (done_trib),
    .done_time   (done_time),
    .map_rows    (map_rows),
    .queue_valid (queue_valid),
    .queue_trib  (queue_trib),
    .queue_rows  (queue_rows),
    .queue_pop   (queue_pop),
    .disp_go     (disp_go),
    .disp_trib   (disp_trib),
    .ctx_ready   (ctx_ready),
    .ctx_busy    (ctx_busy),
    .header      (header)
  );

  tx_spray u_tx_spray (
    .clk          (clk),
    .rst          (rst_tx_spray),
    .scan_en      (scan_en),
    .rb_req       (rb_req_spray),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata[4:0]),
    .rb_ack       (rb_ack_spray),
    .rb_rdata     (rb_rdata_spray),
    .rb_err       (rb_err_spray),
    .link_up      (link_up),
    .credit_pulse (credit_pulse),
    .queue_valid  (queue_valid),
    .queue_trib   (queue_trib),
    .queue_rows   (queue_rows),
    .queue_pop    (queue_pop),
    .disp_valid   (disp_valid),
    .disp_trib    (disp_trib),
    .disp_rows    (disp_rows),
    .disp_rot     (disp_rot),
    .asm_ready    (disp_ready),
    .ctx_ready    (ctx_ready),
    .disp_go      (disp_go),
    .cell_data    (cell_data),
    .header       (header),
    .beat_valid   (beat_valid),
    .beat_sof     (beat_sof),
    .beat_data    (beat_data),
    .cnt_tx_cell  (cnt_tx_cell)
  );

  // --------------------------------------------------------------------------
  // Fabric planes
  // --------------------------------------------------------------------------

  logic [PLANES-1:0]        rx_hdr_next_valid;
  logic [PLANES*TRIB_W-1:0] rx_hdr_next_trib;
  logic [PLANES-1:0]        rx_hdr_valid;
  logic [PLANES*BEAT_W-1:0] rx_hdr_data;
  logic [PLANES-1:0]        rx_word_valid;
  logic [PLANES*2-1:0]      rx_word_index;
  logic [PLANES*WORD_W-1:0] rx_word_data;
  logic [PLANES-1:0]        rx_cell_abort;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane

    tx_plane u_tx_plane (
      .clk           (clk),
      .rst           (rst_tx_plane[plane]),
      .link_up       (link_up[plane]),
      .beat_valid    (beat_valid[plane]),
      .beat_sof      (beat_sof[plane]),
      .beat_data     (beat_data[plane*BEAT_W +: BEAT_W]),
      .fab_tx_valid  (fab_tx_valid[plane]),
      .fab_tx_sof    (fab_tx_sof[plane]),
      .fab_tx_data   (fab_tx_data[plane*BEAT_W +: BEAT_W]),
      .fab_tx_credit (fab_tx_credit[plane]),
      .credit_pulse  (credit_pulse[plane])
    );

    rx_plane u_rx_plane (
      .clk            (clk),
      .rst            (rst_rx_plane[plane]),
      .scan_en        (scan_en),
      .fab_rx_valid   (fab_rx_valid[plane]),
      .fab_rx_sof     (fab_rx_sof[plane]),
      .fab_rx_data    (fab_rx_data[plane*BEAT_W +: BEAT_W]),
      .fab_rx_credit  (fab_rx_credit[plane]),
      .fab_up         (fab_up[plane]),
      .fab_peer_up    (fab_peer_up[plane]),
      .link_up        (link_up[plane]),
      .hdr_next_valid (rx_hdr_next_valid[plane]),
      .hdr_next_trib  (rx_hdr_next_trib[plane*TRIB_W +: TRIB_W]),
      .hdr_valid      (rx_hdr_valid[plane]),
      .hdr_data       (rx_hdr_data[plane*BEAT_W +: BEAT_W]),
      .word_valid     (rx_word_valid[plane]),
      .word_index     (rx_word_index[plane*2 +: 2]),
      .word_data      (rx_word_data[plane*WORD_W +: WORD_W]),
      .cell_abort     (rx_cell_abort[plane]),
      .cnt_rx_cell    (cnt_rx_cell[plane])
    );

  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  logic [15:0]             ar_row;
  logic [7:0]              ar_group;
  logic [15:0]             ab_row;
  logic [7:0]              ab_group;
  logic [POOL_SLOT_W-1:0]  ar_part_base;
  logic [7:0]              ar_part_size;
  logic [POOL_SLOT_W-1:0]  ar_head_slot;
  logic [8:0]              ar_advances;
  logic [8:0]              ar_seq_base;
  logic [8:0]              ar_held_in;
  logic [8:0]              ar_held_out;
  logic                    ar_enable;
  logic                    ar_relock;
  logic                    ar_held_void;
  logic                    ar_head_void;
  logic                    ar_restart;
  logic                    ar_aged;
  logic [8:0]              ab_held_in;
  logic [8:0]              ab_held_out;
  logic                    ab_held_void;
  logic                    hw_valid;
  logic [TRIB_W-1:0]       hw_trib;
  logic                    hw_seq_we;
  logic [8:0]              hw_seq_base;
  logic                    hw_held_we;
  logic [8:0]              hw_held_in;
  logic                    hw_clear;
  logic                    hw_restart;
  logic                    bw_valid;
  logic [TRIB_W-1:0]       bw_trib;
  logic [8:0]              bw_held_in;
  logic                    bw_restart;
  logic                    a2_hdr_valid;
  logic [TRIB_W-1:0]       a2_hdr_trib;
  logic                    a2_abort_valid;
  logic [TRIB_W-1:0]       a2_abort_trib;
  logic                    fl_valid;
  logic [TRIB_W-1:0]       fl_trib;
  logic                    fl_head;
  logic                    fl_next;
  logic                    hd_wb_valid;
  logic [TRIB_W-1:0]       hd_wb_trib;
  logic [POOL_SLOT_W-1:0]  hd_wb_slot;
  logic [8:0]              hd_wb_advances;
  logic                    hd_wb_release;
  logic [8:0]              hd_wb_held_out;
  logic                    hd_hi_valid;
  logic [TRIB_W-1:0]       hd_hi_trib;
  logic [POOL_SLOT_W-1:0]  hd_hi_slot;
  logic [8:0]              hd_hi_advances;
  logic                    hd_hi_release;
  logic [8:0]              hd_hi_held_out;
  logic                    sk_valid;
  logic [TRIB_W-1:0]       sk_trib;
  logic                    is_valid;
  logic [TRIB_W-1:0]       is_trib;
  logic                    sw_wb_valid;
  logic [TRIB_W-1:0]       sw_wb_trib;
  logic                    sw_wb_aged;
  logic                    sw_hi_valid;
  logic [TRIB_W-1:0]       sw_hi_trib;
  logic                    sw_hi_aged;
  logic                    flush_valid;
  logic [TRIB_W-1:0]       flush_trib;
  logic [POOL_SLOT_W-1:0]  flush_base;
  logic [8:0]              flush_size;
  logic                    walk_busy;
  logic [TRIB_W-1:0]       walk_trib;
  logic                    rf_valid;
  logic [POOL_SLOT_W-1:0]  rf_slot;
  logic                    rf_hi_valid;
  logic [POOL_SLOT_W-1:0]  rf_hi_slot;
  logic [POOL_SLOT_W-1:0]  ls_slot;
  logic                    ls_empty;
  logic [POOL_SLOT_W-1:0]  nh_slot;
  logic                    nh_full;
  logic                    tag_rd_valid;
  logic [POOL_SLOT_W-1:0]  tag_rd_slot;
  logic [SEQ_W+TIME_W-1:0] tag_rd_data;

  logic                    wr_valid;
  logic [2:0]              wr_bank;
  logic [POOL_ROW_W-1:0]   wr_row;
  logic [WORD_W-1:0]       wr_data;
  logic [POOL_BANKS-1:0]   bank_busy;

  logic                    rd_valid;
  logic [TRIB_W-1:0]       rd_trib;
  logic [TRIBS-1:0]        rd_hot;
  logic [1:0]              rd_word;
  logic                    rd_lost;
  logic [TRIBS-1:0]        head_ready;
  logic [TRIBS-1:0]        head_lost;
  logic [TRIBS-1:0]        head_par;
  logic                    vis_valid;
  logic [TRIB_W-1:0]       vis_trib;
  logic                    vis_active;
  logic                    enable_clear_valid;
  logic [1:0]              enable_clear_group;
  logic [31:0]             enable_clear_bits;
  logic                    sweep_valid;
  logic [TRIB_W-1:0]       sweep_trib;
  logic                    sweep_enable;
  logic                    sweep_fill_valid;
  logic [TIME_W-1:0]       sweep_fill_time;
  logic [8:0]              sweep_count;
  logic [8:0]              sweep_size;

  logic                    pr_valid;
  logic                    pr_mem;
  logic [2:0]              pr_bank;
  logic [POOL_ROW_W-1:0]   pr_row;
  logic [TRIB_W-1:0]       pr_trib;
  logic                    pr_sof;
  logic                    pr_lost;

  logic                    ret_valid;
  logic [TRIB_W-1:0]       ret_trib;
  logic                    ret_sof;
  logic                    ret_lost;
  logic [WORD_W-1:0]       ret_data;

  pool_write u_pool_write (
    .clk               (clk),
    .rst               (rst_pool_write),
    .scan_en           (scan_en),
    .time_egr          (time_egr),
    .rx_hdr_next_valid (rx_hdr_next_valid),
    .rx_hdr_next_trib  (rx_hdr_next_trib),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_data       (rx_hdr_data),
    .rx_word_valid     (rx_word_valid),
    .rx_word_index     (rx_word_index),
    .rx_word_data      (rx_word_data),
    .rx_cell_abort     (rx_cell_abort),
    .ar_row            (ar_row),
    .ar_group          (ar_group),
    .ab_row            (ab_row),
    .ab_group          (ab_group),
    .ar_part_base      (ar_part_base),
    .ar_part_size      (ar_part_size),
    .ar_head_slot      (ar_head_slot),
    .ar_advances       (ar_advances),
    .ar_seq_base       (ar_seq_base),
    .ar_held_in        (ar_held_in),
    .ar_held_out       (ar_held_out),
    .ar_enable         (ar_enable),
    .ar_relock         (ar_relock),
    .ar_held_void      (ar_held_void),
    .ar_head_void      (ar_head_void),
    .ar_restart        (ar_restart),
    .ar_aged           (ar_aged),
    .ab_held_in        (ab_held_in),
    .ab_held_out       (ab_held_out),
    .ab_held_void      (ab_held_void),
    .hw_valid          (hw_valid),
    .hw_trib           (hw_trib),
    .hw_seq_we         (hw_seq_we),
    .hw_seq_base       (hw_seq_base),
    .hw_held_we        (hw_held_we),
    .hw_held_in        (hw_held_in),
    .hw_clear          (hw_clear),
    .hw_restart        (hw_restart),
    .bw_valid          (bw_valid),
    .bw_trib           (bw_trib),
    .bw_held_in        (bw_held_in),
    .bw_restart        (bw_restart),
    .a2_hdr_valid      (a2_hdr_valid),
    .a2_hdr_trib       (a2_hdr_trib),
    .a2_abort_valid    (a2_abort_valid),
    .a2_abort_trib     (a2_abort_trib),
    .fl_valid          (fl_valid),
    .fl_trib           (fl_trib),
    .fl_head           (fl_head),
    .fl_next           (fl_next),
    .hd_wb_valid       (hd_wb_valid),
    .hd_wb_trib        (hd_wb_trib),
    .hd_wb_slot        (hd_wb_slot),
    .hd_wb_advances    (hd_wb_advances),
    .hd_wb_release     (hd_wb_release),
    .hd_wb_held_out    (hd_wb_held_out),
    .hd_hi_valid       (hd_hi_valid),
    .hd_hi_trib        (hd_hi_trib),
    .hd_hi_slot        (hd_hi_slot),
    .hd_hi_advances    (hd_hi_advances),
    .hd_hi_release     (hd_hi_release),
    .hd_hi_held_out    (hd_hi_held_out),
    .sk_valid          (sk_valid),
    .sk_trib           (sk_trib),
    .is_valid          (is_valid),
    .is_trib           (is_trib),
    .sw_wb_valid       (sw_wb_valid),
    .sw_wb_trib        (sw_wb_trib),
    .sw_wb_aged        (sw_wb_aged),
    .sw_hi_valid       (sw_hi_valid),
    .sw_hi_trib        (sw_hi_trib),
    .sw_hi_aged        (sw_hi_aged),
    .flush_valid       (flush_valid),
    .flush_trib        (flush_trib),
    .flush_base        (flush_base),
    .flush_size        (flush_size),
    .walk_busy         (walk_busy),
    .walk_trib         (walk_trib),
    .rf_valid          (rf_valid),
    .rf_slot           (rf_slot),
    .rf_hi_valid       (rf_hi_valid),
    .rf_hi_slot        (rf_hi_slot),
    .ls_slot           (ls_slot),
    .ls_empty          (ls_empty),
    .nh_slot           (nh_slot),
    .nh_full           (nh_full),
    .tag_rd_valid      (tag_rd_valid),
    .tag_rd_slot       (tag_rd_slot),
    .tag_rd_data       (tag_rd_data),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .bank_busy         (bank_busy),
    .cnt_late          (cnt_late),
    .cnt_dup           (cnt_dup),
    .cnt_window        (cnt_window),
    .cnt_relock        (cnt_relock),
    .cnt_abort         (cnt_abort),
    .cnt_egr_drop      (cnt_egr_drop)
  );

  reorder u_reorder (
    .clk              (clk),
    .rst              (rst_reorder),
    .scan_en          (scan_en),
    .rb_req           (rb_req_reorder),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack_reorder),
    .rb_rdata         (rb_rdata_reorder),
    .rb_err           (rb_err_reorder),
    .ar_row           (ar_row),
    .ar_group         (ar_group),
    .ab_row           (ab_row),
    .ab_group         (ab_group),
    .ar_part_base     (ar_part_base),
    .ar_part_size     (ar_part_size),
    .ar_head_slot     (ar_head_slot),
    .ar_advances      (ar_advances),
    .ar_seq_base      (ar_seq_base),
    .ar_held_in       (ar_held_in),
    .ar_held_out      (ar_held_out),
    .ar_enable        (ar_enable),
    .ar_relock        (ar_relock),
    .ar_held_void     (ar_held_void),
    .ar_head_void     (ar_head_void),
    .ar_restart       (ar_restart),
    .ar_aged          (ar_aged),
    .ab_held_in       (ab_held_in),
    .ab_held_out      (ab_held_out),
    .ab_held_void     (ab_held_void),
    .hw_valid         (hw_valid),
    .hw_trib          (hw_trib),
    .hw_seq_we        (hw_seq_we),
    .hw_seq_base      (hw_seq_base),
    .hw_held_we       (hw_held_we),
    .hw_held_in       (hw_held_in),
    .hw_clear         (hw_clear),
    .hw_restart       (hw_restart),
    .bw_valid         (bw_valid),
    .bw_trib          (bw_trib),
    .bw_held_in       (bw_held_in),
    .bw_restart       (bw_restart),
    .a2_hdr_valid     (a2_hdr_valid),
    .a2_hdr_trib      (a2_hdr_trib),
    .a2_abort_valid   (a2_abort_valid),
    .a2_abort_trib    (a2_abort_trib),
    .fl_valid         (fl_valid),
    .fl_trib          (fl_trib),
    .fl_head          (fl_head),
    .fl_next          (fl_next),
    .hd_wb_valid      (hd_wb_valid),
    .hd_wb_trib       (hd_wb_trib),
    .hd_wb_slot       (hd_wb_slot),
    .hd_wb_advances   (hd_wb_advances),
    .hd_wb_release    (hd_wb_release),
    .hd_wb_held_out   (hd_wb_held_out),
    .hd_hi_valid      (hd_hi_valid),
    .hd_hi_trib       (hd_hi_trib),
    .hd_hi_slot       (hd_hi_slot),
    .hd_hi_advances   (hd_hi_advances),
    .hd_hi_release    (hd_hi_release),
    .hd_hi_held_out   (hd_hi_held_out),
    .sk_valid         (sk_valid),
    .sk_trib          (sk_trib),
    .is_valid         (is_valid),
    .is_trib          (is_trib),
    .sw_wb_valid      (sw_wb_valid),
    .sw_wb_trib       (sw_wb_trib),
    .sw_wb_aged       (sw_wb_aged),
    .sw_hi_valid      (sw_hi_valid),
    .sw_hi_trib       (sw_hi_trib),
    .sw_hi_aged       (sw_hi_aged),
    .flush_valid      (flush_valid),
    .flush_trib       (flush_trib),
    .flush_base       (flush_base),
    .flush_size       (flush_size),
    .walk_busy        (walk_busy),
    .walk_trib        (walk_trib),
    .rf_valid         (rf_valid),
    .rf_slot          (rf_slot),
    .rf_hi_valid      (rf_hi_valid),
    .rf_hi_slot       (rf_hi_slot),
    .ls_slot          (ls_slot),
    .ls_empty         (ls_empty),
    .nh_slot          (nh_slot),
    .nh_full          (nh_full),
    .tag_rd_valid     (tag_rd_valid),
    .tag_rd_slot      (tag_rd_slot),
    .tag_rd_data      (tag_rd_data),
    .rd_valid         (rd_valid),
    .rd_trib          (rd_trib),
    .rd_hot           (rd_hot),
    .rd_word          (rd_word),
    .rd_lost          (rd_lost),
    .head_ready       (head_ready),
    .head_lost        (head_lost),
    .head_par         (head_par),
    .vis_valid        (vis_valid),
    .vis_trib         (vis_trib),
    .vis_active       (vis_active),
    .sweep_valid      (sweep_valid),
    .sweep_trib       (sweep_trib),
    .sweep_enable     (sweep_enable),
    .sweep_fill_valid (sweep_fill_valid),
    .sweep_fill_time  (sweep_fill_time),
    .sweep_count      (sweep_count),
    .sweep_size       (sweep_size),
    .pr_valid         (pr_valid),
    .pr_mem           (pr_mem),
    .pr_bank          (pr_bank),
    .pr_row           (pr_row),
    .pr_trib          (pr_trib),
    .pr_sof           (pr_sof),
    .pr_lost          (pr_lost),
    .cnt_lost         (cnt_lost)
  );

  pool u_pool (
    .clk       (clk),
    .rst       (rst_pool),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .rd_valid  (pr_valid),
    .rd_mem    (pr_mem),
    .rd_bank   (pr_bank),
    .rd_row    (pr_row),
    .rd_trib   (pr_trib),
    .rd_sof    (pr_sof),
    .rd_lost   (pr_lost),
    .ret_valid (ret_valid),
    .ret_trib  (ret_trib),
    .ret_sof   (ret_sof),
    .ret_lost  (ret_lost),
    .ret_data  (ret_data)
  );

  // EGR_ENABLE bits written 0, for the integral flags of playout. The strobe
  // repeats while the access is held, which only sets the flags again.
  always_ff @(posedge clk) begin
    if (rst_reorder) begin
      enable_clear_valid <= 1'b0;
    end else begin
      enable_clear_valid <= rb_req_reorder & rb_we & (rb_addr[15:4] == REG_EGR_ENABLE[15:4]) & (rb_addr[1:0] == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    enable_clear_group <= rb_addr[3:2];
    enable_clear_bits  <= ~rb_wdata;
  end

  playout u_playout (
    .clk                (clk),
    .rst                (rst_playout),
    .scan_en            (scan_en),
    .rb_req             (rb_req_playout),
    .rb_we              (rb_we),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .rb_ack             (rb_ack_playout),
    .rb_rdata           (rb_rdata_playout),
    .rb_err             (rb_err_playout),
    .time_egr           (time_egr),
    .head_ready         (head_ready),
    .head_lost          (head_lost),
    .head_par           (head_par),
    .vis_valid          (vis_valid),
    .vis_trib           (vis_trib),
    .vis_active         (vis_active),
    .flush_valid        (flush_valid),
    .flush_trib         (flush_trib),
    .enable_clear_valid (enable_clear_valid),
    .enable_clear_group (enable_clear_group),
    .enable_clear_bits  (enable_clear_bits),
    .bank_busy          (bank_busy),
    .rd_valid           (rd_valid),
    .rd_trib            (rd_trib),
    .rd_hot             (rd_hot),
    .rd_word            (rd_word),
    .rd_lost            (rd_lost),
    .sweep_valid        (sweep_valid),
    .sweep_trib         (sweep_trib),
    .sweep_enable       (sweep_enable),
    .sweep_fill_valid   (sweep_fill_valid),
    .sweep_fill_time    (sweep_fill_time),
    .sweep_count        (sweep_count),
    .sweep_size         (sweep_size)
  );

  egr_port u_egr_port (
    .clk       (clk),
    .rst       (rst_egr_port),
    .scan_en   (scan_en),
    .ret_valid (ret_valid),
    .ret_trib  (ret_trib),
    .ret_sof   (ret_sof),
    .ret_lost  (ret_lost),
    .ret_data  (ret_data),
    .egr_valid (egr_valid),
    .egr_trib  (egr_trib),
    .egr_sof   (egr_sof),
    .egr_lost  (egr_lost),
    .egr_data  (egr_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
