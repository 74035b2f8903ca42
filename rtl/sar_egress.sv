// ----------------------------------------------------------------------------
// sar_egress.sv    egress partition, fabric receive to client port
// ----------------------------------------------------------------------------

module sar_egress
  import sar_pkg::*;
(
  input  logic                  clk,

  // Resets
  input  logic [PLANES-1:0]     rst_rx_plane,
  input  logic                  rst_pool_write,
  input  logic                  rst_reorder,
  input  logic                  rst_pool,
  input  logic                  rst_playout,
  input  logic                  rst_egr_port,

  // Egress client; the top gates egr_valid with its own reset copy
  output logic                  egr_valid,
  output logic [TRIB_W-1:0]     egr_trib,
  output logic                  egr_sof,
  output logic                  egr_lost,
  output logic [WORD_W-1:0]     egr_data,

  // Fabric receive
  input  logic [PLANES-1:0]     fab_rx_valid,
  input  logic [PLANES-1:0]     fab_rx_sof,
  input  logic [PLANES*BEAT_W-1:0] fab_rx_data,
  output logic [PLANES-1:0]     fab_rx_credit,

  // Fabric link state
  output logic [PLANES-1:0]     fab_up,
  input  logic [PLANES-1:0]     fab_peer_up,
  output logic [PLANES-1:0]     link_up,

  // Time base copy
  input  logic [TIME_W-1:0]     time_egr,

  // Register bus
  input  logic                  rb_req_reorder,
  input  logic                  rb_req_playout,
  input  logic                  rb_we,
  input  logic [15:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack_reorder,
  output logic [31:0]           rb_rdata_reorder,
  output logic                  rb_err_reorder,
  output logic                  rb_ack_playout,
  output logic [31:0]           rb_rdata_playout,
  output logic                  rb_err_playout,

  // Counter pulses
  output logic [PLANES-1:0]     cnt_rx_cell,
  output logic                  cnt_late,
  output logic                  cnt_dup,
  output logic                  cnt_window,
  output logic                  cnt_lost,
  output logic                  cnt_relock,
  output logic                  cnt_abort,
  output logic                  cnt_egr_drop,

  // Scan, chains 8 to 15
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Fabric receive planes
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
  logic                    a2_abort_write;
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
  logic                    sv_valid;
  logic [TRIB_W-1:0]       sv_trib;
  logic                    sw_wb_valid;
  logic [TRIB_W-1:0]       sw_wb_trib;
  logic                    sw_wb_aged;
  logic                    sw_hi_valid;
  logic                    sw_hi_aged;
  logic                    flush_valid;
  logic [TRIB_W-1:0]       flush_trib;
  logic [TRIB_W-1:0]       flush_trib_next;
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
    .a2_abort_write    (a2_abort_write),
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
    .sv_valid          (sv_valid),
    .sv_trib           (sv_trib),
    .sw_wb_valid       (sw_wb_valid),
    .sw_wb_trib        (sw_wb_trib),
    .sw_wb_aged        (sw_wb_aged),
    .sw_hi_valid       (sw_hi_valid),
    .sw_hi_aged        (sw_hi_aged),
    .flush_valid       (flush_valid),
    .flush_trib        (flush_trib),
    .flush_trib_next   (flush_trib_next),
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
    .a2_abort_write   (a2_abort_write),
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
    .sv_valid         (sv_valid),
    .sv_trib          (sv_trib),
    .sw_wb_valid      (sw_wb_valid),
    .sw_wb_trib       (sw_wb_trib),
    .sw_wb_aged       (sw_wb_aged),
    .sw_hi_valid      (sw_hi_valid),
    .sw_hi_aged       (sw_hi_aged),
    .flush_valid      (flush_valid),
    .flush_trib       (flush_trib),
    .flush_trib_next  (flush_trib_next),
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
