// ----------------------------------------------------------------------------
// reorder.sv    tributary table, in-order release and loss skip
// ----------------------------------------------------------------------------

module reorder
  import sar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Register bus
  input  logic                     rb_req,
  input  logic                     rb_we,
  input  logic [15:0]              rb_addr,
  input  logic [31:0]              rb_wdata,
  output logic                     rb_ack,
  output logic [31:0]              rb_rdata,
  output logic                     rb_err,

  // Arrival and abort read ports
  input  logic [15:0]              ar_row,
  input  logic [7:0]               ar_group,
  input  logic [15:0]              ab_row,
  input  logic [7:0]               ab_group,
  output logic [POOL_SLOT_W-1:0]   ar_part_base,
  output logic [7:0]               ar_part_size,
  output logic [POOL_SLOT_W-1:0]   ar_head_slot,
  output logic [8:0]               ar_advances,
  output logic [8:0]               ar_seq_base,
  output logic [8:0]               ar_held_in,
  output logic [8:0]               ar_held_out,
  output logic                     ar_enable,
  output logic                     ar_relock,
  output logic                     ar_held_void,
  output logic                     ar_head_void,
  output logic                     ar_restart,
  output logic                     ar_aged,
  output logic [8:0]               ab_held_in,
  output logic [8:0]               ab_held_out,
  output logic                     ab_held_void,

  // Row writes of the arrival check
  input  logic                     hw_valid,
  input  logic [TRIB_W-1:0]        hw_trib,
  input  logic                     hw_seq_we,
  input  logic [8:0]               hw_seq_base,
  input  logic                     hw_held_we,
  input  logic [8:0]               hw_held_in,
  input  logic                     hw_clear,
  input  logic                     hw_restart,
  input  logic                     bw_valid,
  input  logic [TRIB_W-1:0]        bw_trib,
  input  logic [8:0]               bw_held_in,
  input  logic                     bw_restart,
  input  logic                     a2_hdr_valid,
  input  logic [TRIB_W-1:0]        a2_hdr_trib,
  input  logic                     a2_abort_valid,
  input  logic [TRIB_W-1:0]        a2_abort_trib,
  input  logic                     a2_abort_write,
  input  logic                     fl_valid,
  input  logic [TRIB_W-1:0]        fl_trib,
  input  logic                     fl_head,
  input  logic                     fl_next,

  // Head write-back and history, and the advances of this cycle
  output logic                     hd_wb_valid,
  output logic [TRIB_W-1:0]        hd_wb_trib,
  output logic [POOL_SLOT_W-1:0]   hd_wb_slot,
  output logic [8:0]               hd_wb_advances,
  output logic                     hd_wb_release,
  output logic [8:0]               hd_wb_held_out,
  output logic                     hd_hi_valid,
  output logic [TRIB_W-1:0]        hd_hi_trib,
  output logic [POOL_SLOT_W-1:0]   hd_hi_slot,
  output logic [8:0]               hd_hi_advances,
  output logic                     hd_hi_release,
  output logic [8:0]               hd_hi_held_out,
  output logic                     sk_valid,
  output logic [TRIB_W-1:0]        sk_trib,
  output logic                     is_valid,
  output logic [TRIB_W-1:0]        is_trib,
  output logic                     sv_valid,
  output logic [TRIB_W-1:0]        sv_trib,
  output logic                     sw_wb_valid,
  output logic [TRIB_W-1:0]        sw_wb_trib,
  output logic                     sw_wb_aged,
  output logic                     sw_hi_valid,
  output logic                     sw_hi_aged,

  // Flush and walk
  output logic                     flush_valid,
  output logic [TRIB_W-1:0]        flush_trib,
  output logic [TRIB_W-1:0]        flush_trib_next,
  output logic [POOL_SLOT_W-1:0]   flush_base,
  output logic [8:0]               flush_size,
  input  logic                     walk_busy,
  input  logic [TRIB_W-1:0]        walk_trib,

  // Slot free of a release, slot lookups and tag read
  output logic                     rf_valid,
  output logic [POOL_SLOT_W-1:0]   rf_slot,
  output logic                     rf_hi_valid,
  output logic [POOL_SLOT_W-1:0]   rf_hi_slot,
  output logic [POOL_SLOT_W-1:0]   ls_slot,
  input  logic                     ls_empty,
  output logic [POOL_SLOT_W-1:0]   nh_slot,
  input  logic                     nh_full,
  output logic                     tag_rd_valid,
  output logic [POOL_SLOT_W-1:0]   tag_rd_slot,
  input  logic [SEQ_W+TIME_W-1:0]  tag_rd_data,

  // Readout pick from playout
  input  logic                     rd_valid,
  input  logic [TRIB_W-1:0]        rd_trib,
  input  logic [TRIBS-1:0]         rd_hot,
  input  logic [1:0]               rd_word,
  input  logic                     rd_lost,

  // Row flags for the pick
  output logic [TRIBS-1:0]         head_ready,
  output logic [TRIBS-1:0]         head_lost,
  output logic [TRIBS-1:0]         head_par,

  // Calendar visit port
  input  logic                     vis_valid,
  input  logic [TRIB_W-1:0]        vis_trib,
  output logic                     vis_active,

  // Loop sweep port
  input  logic                     sweep_valid,
  input  logic [TRIB_W-1:0]        sweep_trib,
  output logic                     sweep_enable,
  output logic                     sweep_fill_valid,
  output logic [TIME_W-1:0]        sweep_fill_time,
  output logic [8:0]               sweep_count,
  output logic [8:0]               sweep_size,

  // Pool read request
  output logic                     pr_valid,
  output logic                     pr_mem,
  output logic [2:0]               pr_bank,
  output logic [POOL_ROW_W-1:0]    pr_row,
  output logic [TRIB_W-1:0]        pr_trib,
  output logic                     pr_sof,
  output logic                     pr_lost,

  // Counter pulse
  output logic                     cnt_lost
);

  localparam int GROUPS = TRIBS / 16;
  localparam int WAIT_W = 10;

  function automatic logic [TRIBS-1:0] decode(input logic [TRIB_W-1:0] trib);
    logic [GROUPS-1:0] high;
    logic [15:0]       low;
    logic [TRIBS-1:0]  hot;
    high = GROUPS'(1) << trib[6:4];
    low  = 16'(1) << trib[3:0];
    for (int g = 0; g < GROUPS; g++) begin
      hot[16*g +: 16] = low & {16{high[g]}};
    end
    return hot;
  endfunction

  // Slot after a slot of the partition
  function automatic logic [POOL_SLOT_W-1:0] slot_after(input logic [POOL_SLOT_W-1:0] slot,
                                                        input logic [POOL_SLOT_W-1:0] base,
                                                        input logic [7:0] size_less_one);
    logic [7:0] offset;
    offset = 8'(slot - base);
    return (offset == size_less_one) ? base : slot + 1'b1;
  endfunction

  // The two slots after a slot, from equality compares of its low byte with
  // the partition's last and second-last offsets, which are formed from the
  // partition alone and so in parallel with the choice of the slot
  function automatic logic [2*POOL_SLOT_W-1:0] slots_after(input logic [POOL_SLOT_W-1:0] slot,
                                                           input logic [POOL_SLOT_W-1:0] base,
                                                           input logic [7:0] last_low,
                                                           input logic [7:0] second_low,
                                                           input logic single);
    logic                   last;
    logic                   second;
    logic [POOL_SLOT_W-1:0] next;
    logic [POOL_SLOT_W-1:0] after;
    last   = slot[7:0] == last_low;
    second = slot[7:0] == second_low;
    next   = last ? base : slot + 1'b1;
    if (last) begin
      after = single ? base : base + 1'b1;
    end else if (second) begin
      after = base;
    end else begin
      after = slot + POOL_SLOT_W'(2);
    end
    return {next, after};
  endfunction

  // ==========================================================================
  // Tributary table
  // ==========================================================================

  logic [POOL_SLOT_W-1:0] part_base  [TRIBS];
  logic [7:0]             part_size  [TRIBS];
  logic [POOL_SLOT_W-1:0] head_slot  [TRIBS];
  logic [8:0]             advances   [TRIBS];
  logic [8:0]             seq_base   [TRIBS];
  logic [8:0]             held_in    [TRIBS];
  logic [8:0]             held_out   [TRIBS];
  logic [WAIT_W-1:0]      wait_count [TRIBS];

  logic [TRIBS-1:0] enable;
  logic [TRIBS-1:0] relock;
  logic [TRIBS-1:0] held_void;
  logic [TRIBS-1:0] head_void;
  logic [TRIBS-1:0] restart;
  logic [TRIBS-1:0] aged;
  logic [TRIBS-1:0] fill_valid;
  logic [TRIBS-1:0] next_ready;
  logic [TRIBS-1:0] lost_owed;
  logic [TRIBS-1:0] reading;
  logic [TRIBS-1:0] next_par;

  assign head_lost = lost_owed;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Level 1 registers the selected row of each group of 16, zero in the
  // groups not selected, so level 2 is an OR of the eight groups
  localparam int AR_W = 50 + 2 * POOL_SLOT_W;
  localparam int AB_W = 19;
  localparam int RL_W = 27 + 2 * POOL_SLOT_W;
  localparam int LS_W = 49 + 2 * POOL_SLOT_W;
  localparam int LP_W = 30 + POOL_SLOT_W;
  localparam int VS_W = 20;

  logic [AR_W-1:0] ar_rows [TRIBS];
  logic [AB_W-1:0] ab_rows [TRIBS];
  logic [RL_W-1:0] rl_rows [TRIBS];
  logic [LS_W-1:0] ls_rows [TRIBS];
  logic [LP_W-1:0] lp_rows [TRIBS];
  logic [VS_W-1:0] vs_rows [TRIBS];

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      ar_rows[t] = {part_base[t], part_size[t], head_slot[t], advances[t], seq_base[t], held_in[t], held_out[t],
                    enable[t], relock[t], held_void[t], head_void[t], restart[t], aged[t]};
      ab_rows[t] = {held_in[t], held_out[t], held_void[t]};
      rl_rows[t] = {head_slot[t], head_void[t], part_base[t], part_size[t], advances[t], held_out[t]};
      ls_rows[t] = {head_slot[t], head_void[t], part_base[t], part_size[t], advances[t], held_in[t], held_out[t],
                    held_void[t], wait_count[t], restart[t], lost_owed[t]};
      lp_rows[t] = {held_in[t], held_out[t], held_void[t], part_size[t], enable[t], fill_valid[t],
                    part_base[t], reading[t]};
      vs_rows[t] = {held_in[t], held_out[t], held_void[t], lost_owed[t]};
    end
  end

  logic [AR_W-1:0] ar_level [GROUPS];
  logic [AB_W-1:0] ab_level [GROUPS];
  logic [RL_W-1:0] rl_level [GROUPS];
  logic [LS_W-1:0] ls_level [GROUPS];
  logic [LP_W-1:0] lp_level [GROUPS];
  logic [VS_W-1:0] vs_level [GROUPS];
  logic [AR_W-1:0] ar_gather [GROUPS];
  logic [AB_W-1:0] ab_gather [GROUPS];
  logic [RL_W-1:0] rl_gather [GROUPS];
  logic [LS_W-1:0] ls_gather [GROUPS];
  logic [LP_W-1:0] lp_gather [GROUPS];
  logic [VS_W-1:0] vs_gather [GROUPS];

  logic [15:0]       ls_row;
  logic [GROUPS-1:0] ls_group;
  logic [15:0]       lp_row;
  logic [GROUPS-1:0] lp_group;
  logic [15:0]       vs_row;
  logic [GROUPS-1:0] vs_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ar_gather[g] = '0;
      ab_gather[g] = '0;
      rl_gather[g] = '0;
      ls_gather[g] = '0;
      lp_gather[g] = '0;
      vs_gather[g] = '0;
      for (int r = 0; r < 16; r++) begin
        ar_gather[g] = ar_gather[g] | (ar_rows[16*g+r] & {AR_W{ar_row[r] & ar_group[g]}});
        ab_gather[g] = ab_gather[g] | (ab_rows[16*g+r] & {AB_W{ab_row[r] & ab_group[g]}});
        rl_gather[g] = rl_gather[g] | (rl_rows[16*g+r] & {RL_W{rd_hot[16*g+r]}});
        ls_gather[g] = ls_gather[g] | (ls_rows[16*g+r] & {LS_W{ls_row[r] & ls_group[g]}});
        lp_gather[g] = lp_gather[g] | (lp_rows[16*g+r] & {LP_W{lp_row[r] & lp_group[g]}});
        vs_gather[g] = vs_gather[g] | (vs_rows[16*g+r] & {VS_W{vs_row[r] & vs_group[g]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      ar_level[g] <= ar_gather[g];
      ab_level[g] <= ab_gather[g];
      rl_level[g] <= rl_gather[g];
      ls_level[g] <= ls_gather[g];
      lp_level[g] <= lp_gather[g];
      vs_level[g] <= vs_gather[g];
    end
  end

  logic [AR_W-1:0] ar_read;
  logic [AB_W-1:0] ab_read;
  logic [RL_W-1:0] rl_read;
  logic [LS_W-1:0] ls_read;
  logic [LP_W-1:0] lp_read;
  logic [VS_W-1:0] vs_read;

  always_comb begin
    ar_read = '0;
    ab_read = '0;
    rl_read = '0;
    ls_read = '0;
    lp_read = '0;
    vs_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      ar_read = ar_read | ar_level[g];
      ab_read = ab_read | ab_level[g];
      rl_read = rl_read | rl_level[g];
      ls_read = ls_read | ls_level[g];
      lp_read = lp_read | lp_level[g];
      vs_read = vs_read | vs_level[g];
    end
  end

  assign {ar_part_base, ar_part_size, ar_head_slot, ar_advances, ar_seq_base, ar_held_in, ar_held_out,
          ar_enable, ar_relock, ar_held_void, ar_head_void, ar_restart, ar_aged} = ar_read;
  assign {ab_held_in, ab_held_out, ab_held_void} = ab_read;

  // ==========================================================================
  // Calendar visit port
  // ==========================================================================

  logic [8:0] vs_held_in;
  logic [8:0] vs_held_out;
  logic       vs_held_void;
  logic       vs_lost_owed;

  always_ff @(posedge clk) begin
    vs_row   <= 16'(1) << vis_trib[3:0];
    vs_group <= vis_valid ? GROUPS'(1) << vis_trib[6:4] : '0;
  end

  assign {vs_held_in, vs_held_out, vs_held_void, vs_lost_owed} = vs_read;
  assign vis_active = (~vs_held_void & (vs_held_in != vs_held_out)) | vs_lost_owed;

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic                   rb_open;
  logic                   hit_timeout;
  logic                   hit_enable;
  logic                   hit_part;
  logic                   aligned;
  logic [1:0]             enable_word;
  logic [TRIB_W-1:0]      part_trib;
  logic                   part_start;
  logic                   other_start;
  logic                   part_read1;
  logic                   part_read2;
  logic                   part_pending;
  logic                   pend_reading;
  logic [POOL_SLOT_W-1:0] part_base_pend;
  logic [7:0]             part_size_pend;
  logic [7:0]             part_size_new;
  logic [15:0]            loss_timeout;
  logic                   enable_write;
  logic [TRIBS-1:0]       enable_hot;
  logic [TRIBS-1:0]       enable_data;
  logic [TRIBS-1:0]       enable_rise;

  assign aligned     = rb_addr[1:0] == 2'b00;
  assign hit_timeout = aligned & (rb_addr == REG_LOSS_TIMEOUT);
  assign hit_enable  = aligned & (rb_addr[15:4] == REG_EGR_ENABLE[15:4]);
  assign hit_part    = aligned & (rb_addr[15:9] == REG_EGR_PART[15:9]);
  assign enable_word = rb_addr[3:2];
  assign part_trib   = rb_addr[8:2];

  // An EGR_PART access reads the row through the loop-sweep port in a cycle
  // that the sweep leaves free. A partition write also waits until no
  // earlier one is pending or being walked.
  assign part_start  = rb_req & ~rb_open & hit_part & ~sweep_valid & ~(rb_we & (part_pending | walk_busy));
  assign other_start = rb_req & ~rb_open & ~hit_part;

  // Sizes outside 1..256 are stored as 256
  assign part_size_new = (rb_wdata[24:16] == 9'd0 || rb_wdata[24:16] > 9'd256) ? 8'd255 : 8'(rb_wdata[24:16] - 9'd1);

  assign enable_write = other_start & rb_we & hit_enable;

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      enable_hot[t]  = enable_write & (enable_word == 2'(t / 32));
      enable_data[t] = rb_wdata[t % 32];
    end
  end

  assign enable_rise = enable_hot & enable_data & ~enable;

  logic [8:0]             lp_held_in;
  logic [8:0]             lp_held_out;
  logic                   lp_held_void;
  logic [7:0]             lp_part_size;
  logic                   lp_enable;
  logic                   lp_fill_valid;
  logic [POOL_SLOT_W-1:0] lp_part_base;
  logic                   lp_reading;

  assign {lp_held_in, lp_held_out, lp_held_void, lp_part_size, lp_enable, lp_fill_valid, lp_part_base,
          lp_reading} = lp_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_open      <= 1'b0;
      rb_ack       <= 1'b0;
      rb_err       <= 1'b0;
      rb_rdata     <= '0;
      part_read1   <= 1'b0;
      part_read2   <= 1'b0;
      loss_timeout <= 16'd1024;
    end else begin
      part_read1 <= part_start;
      part_read2 <= part_read1;
      rb_ack     <= other_start | part_read2;
      rb_err     <= other_start & ~(hit_timeout | hit_enable);

      if (!rb_req) begin
        rb_open <= 1'b0;
      end else if (part_start || other_start) begin
        rb_open <= 1'b1;
      end

      if (other_start) begin
        rb_rdata <= '0;
        if (hit_timeout) begin
          rb_rdata[15:0] <= loss_timeout;
        end
        if (hit_enable) begin
          rb_rdata <= enable[32*enable_word +: 32];
        end
      end
      if (part_read2) begin
        rb_rdata                  <= '0;
        rb_rdata[POOL_SLOT_W-1:0] <= lp_part_base;
        rb_rdata[24:16]           <= {1'b0, lp_part_size} + 9'd1;
      end

      if (other_start && rb_we && hit_timeout) begin
        loss_timeout <= rb_wdata[15:0];
      end
    end
  end

  // The pending register starts from the row's reading flag and takes the
  // issues of the tributary from the cycle of the level-1 read on. A word 0
  // sets it and a word 3 clears it, stand-in words included.
  logic       part_issue1;
  logic [1:0] part_word1;
  logic       part_write;
  logic       reading_read;
  logic       pend_issue;

  always_ff @(posedge clk) begin
    part_issue1 <= rd_valid & (rd_trib == part_trib);
    part_word1  <= rd_word;
  end

  always_comb begin
    reading_read = lp_reading;
    if (part_issue1) begin
      reading_read = part_word1 == 2'd0 ? 1'b1 : (part_word1 == 2'd3 ? 1'b0 : reading_read);
    end
    if (rd_valid && rd_trib == part_trib) begin
      reading_read = rd_word == 2'd0 ? 1'b1 : (rd_word == 2'd3 ? 1'b0 : reading_read);
    end
  end

  assign part_write  = part_read2 & rb_we;
  assign pend_issue  = rd_valid & (rd_trib == flush_trib);

  always_ff @(posedge clk) begin
    if (part_write) begin
      pend_reading <= reading_read;
    end else if (pend_issue) begin
      pend_reading <= rd_word == 2'd0 ? 1'b1 : (rd_word == 2'd3 ? 1'b0 : pend_reading);
    end
  end

  // The old partition goes to the walk, the new one lands a cycle after the
  // flush
  always_ff @(posedge clk) begin
    if (rst) begin
      part_pending <= 1'b0;
      flush_trib   <= '0;
      flush_base   <= '0;
      flush_size   <= 9'd4;
    end else begin
      if (part_write) begin
        part_pending <= 1'b1;
        flush_trib   <= part_trib;
        flush_base   <= lp_part_base;
        flush_size   <= {1'b0, lp_part_size} + 9'd1;
      end else if (flush_valid) begin
        part_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_write) begin
      part_base_pend <= rb_wdata[POOL_SLOT_W-1:0];
      part_size_pend <= part_size_new;
    end
  end

  // The flush strobe reaches every row's clock gates, so it is registered
  // from the next values of part_pending and pend_reading, with its row
  // decode as a row and a group register
  logic              part_pending_next;
  logic              pend_reading_next;
  logic              flush_next;
  logic [15:0]       flush_row;
  logic [GROUPS-1:0] flush_group;

  always_comb begin
    part_pending_next = part_pending;
    pend_reading_next = pend_reading;
    flush_trib_next   = flush_trib;
    if (part_write) begin
      part_pending_next = 1'b1;
      pend_reading_next = reading_read;
      flush_trib_next   = part_trib;
    end else begin
      if (flush_valid) begin
        part_pending_next = 1'b0;
      end
      if (pend_issue) begin
        pend_reading_next = rd_word == 2'd0 ? 1'b1 : (rd_word == 2'd3 ? 1'b0 : pend_reading);
      end
    end
  end

  assign flush_next = part_pending_next & ~pend_reading_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
      flush_row   <= '0;
    end else begin
      flush_valid <= flush_next;
      flush_row   <= (16'(1) << flush_trib_next[3:0]) & {16{flush_next}};
    end
  end

  always_ff @(posedge clk) begin
    flush_group <= GROUPS'(1) << flush_trib_next[6:4];
  end

  // ==========================================================================
  // Release: issue (R1), decision (R2)
  // ==========================================================================

  // Words of a flushed tributary picked in the flush cycle or the one before
  // are dropped at the issue
  logic              flush_q;
  logic [TRIB_W-1:0] flush_trib_q;
  logic              rd_ok;
  logic              issue_real3;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_trib_q <= flush_trib;
  end

  assign rd_ok       = rd_valid
                     & ~(flush_valid & (flush_trib == rd_trib))
                     & ~(flush_q & (flush_trib_q == rd_trib));
  assign issue_real3 = rd_ok & ~rd_lost & (rd_word == 2'd3);
  assign is_valid    = issue_real3;
  assign is_trib     = rd_trib;

  logic              r2_valid;
  logic              r2_release;
  logic              r2_real3;
  logic [TRIB_W-1:0] r2_trib;
  logic [1:0]        r2_word;
  logic              r2_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid   <= 1'b0;
      r2_release <= 1'b0;
      r2_real3   <= 1'b0;
    end else begin
      r2_valid   <= rd_ok;
      r2_release <= issue_real3;
      r2_real3   <= rd_valid & ~rd_lost & (rd_word == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    r2_trib <= rd_trib;
    r2_word <= rd_word;
    r2_lost <= rd_lost;
  end

  // Level 2 and the forward of the head history register
  logic [POOL_SLOT_W-1:0] rl_head_slot;
  logic                   rl_head_void;
  logic [POOL_SLOT_W-1:0] rl_part_base;
  logic [7:0]             rl_part_size;
  logic [8:0]             rl_advances;
  logic [8:0]             rl_held_out;
  logic [POOL_SLOT_W-1:0] rl_head;
  logic [POOL_SLOT_W-1:0] rl_next;
  logic [POOL_SLOT_W-1:0] rl_after;
  logic                   release_write;

  // The head history register in R2 is the write-back register in R1, so
  // its compare is made in R1
  logic                   rl_forward;
  logic [POOL_SLOT_W-1:0] rl_table_head;
  logic [7:0]             rl_last_low;
  logic [7:0]             rl_second_low;
  logic                   rl_single;

  always_ff @(posedge clk) begin
    if (rst) begin
      rl_forward <= 1'b0;
    end else begin
      rl_forward <= hd_wb_valid & (hd_wb_trib == rd_trib);
    end
  end

  always_comb begin
    {rl_head_slot, rl_head_void, rl_part_base, rl_part_size, rl_advances, rl_held_out} = rl_read;
    if (rl_forward) begin
      rl_advances = hd_hi_advances;
      if (hd_hi_release) begin
        rl_held_out = hd_hi_held_out;
      end
    end
  end

  // Next and after slots of the table's head and of the forwarded one,
  // selected last
  assign rl_table_head = rl_head_void ? rl_part_base : rl_head_slot;
  assign rl_last_low   = 8'(rl_part_base) + rl_part_size;
  assign rl_second_low = rl_last_low - 8'd1;
  assign rl_single     = rl_part_size == 8'd0;
  assign rl_head       = rl_forward ? hd_hi_slot : rl_table_head;

  logic [2*POOL_SLOT_W-1:0] rl_table_slots;
  logic [2*POOL_SLOT_W-1:0] rl_forward_slots;

  assign rl_table_slots    = slots_after(rl_table_head, rl_part_base, rl_last_low, rl_second_low, rl_single);
  assign rl_forward_slots  = slots_after(hd_hi_slot, rl_part_base, rl_last_low, rl_second_low, rl_single);
  assign {rl_next, rl_after} = rl_forward ? rl_forward_slots : rl_table_slots;
  assign release_write     = r2_release & ~(flush_valid & (flush_trib == r2_trib));

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_valid     <= 1'b0;
      pr_mem       <= 1'b0;
      tag_rd_valid <= 1'b0;
      rf_valid     <= 1'b0;
      rf_hi_valid  <= 1'b0;
    end else begin
      pr_valid     <= r2_valid;
      pr_mem       <= r2_valid & ~r2_lost;
      tag_rd_valid <= release_write;
      rf_valid     <= r2_release;
      rf_hi_valid  <= rf_valid;
    end
  end

  always_ff @(posedge clk) begin
    pr_bank     <= {rl_head[0], r2_word};
    pr_row      <= rl_head[POOL_SLOT_W-1:1];
    pr_trib     <= r2_trib;
    pr_sof      <= r2_word == 2'd0;
    pr_lost     <= r2_lost;
    tag_rd_slot <= rl_head;
    rf_slot     <= rl_head;
    rf_hi_slot  <= rf_slot;
  end

  // ==========================================================================
  // Loss sweep
  // ==========================================================================

  logic [TRIB_W-1:0] sweep_pointer;
  logic [TRIB_W-1:0] l1_trib;
  logic [TRIB_W-1:0] l2_trib;
  logic [TRIB_W-1:0] l3_trib;
  logic [TRIB_W-1:0] l4_trib;
  logic [4:1]        l_valid;
  logic [4:1]        l_hold;
  logic [4:2]        l_restart;
  logic [4:2]        l_lost;

  // Changes of a tributary after its sweep reads: the withhold list, the
  // restart strobes that land and the fourth lost word issued
  function automatic logic withhold_event(input logic [TRIB_W-1:0] trib,
                                          input logic a2h, input logic [TRIB_W-1:0] a2h_trib,
                                          input logic a2a, input logic [TRIB_W-1:0] a2a_trib,
                                          input logic rel, input logic [TRIB_W-1:0] rel_trib,
                                          input logic iss, input logic [TRIB_W-1:0] iss_trib,
                                          input logic fl, input logic [TRIB_W-1:0] fl_trib_in,
                                          input logic walk, input logic [TRIB_W-1:0] walk_trib_in);
    return (a2h & (a2h_trib == trib)) | (a2a & (a2a_trib == trib)) | (rel & (rel_trib == trib))
         | (iss & (iss_trib == trib)) | (fl & (fl_trib_in == trib)) | (walk & (walk_trib_in == trib));
  endfunction

  logic issue_real3_any;

  assign issue_real3_any = rd_valid & ~rd_lost & (rd_word == 2'd3);

  function automatic logic restart_event(input logic [TRIB_W-1:0] trib,
                                         input logic hv, input logic hr, input logic [TRIB_W-1:0] ht,
                                         input logic bv, input logic br, input logic [TRIB_W-1:0] bt,
                                         input logic dv, input logic dr, input logic [TRIB_W-1:0] dt,
                                         input logic fv, input logic [TRIB_W-1:0] ft);
    return (hv & hr & (ht == trib)) | (bv & br & (bt == trib)) | (dv & dr & (dt == trib)) | (fv & (ft == trib));
  endfunction

  logic [TRIB_W-1:0] stage_trib [5];
  logic [4:0]        stage_hold;
  logic [4:1]        stage_restart;
  logic [4:1]        stage_lost;

  assign stage_trib[0] = sweep_pointer;
  assign stage_trib[1] = l1_trib;
  assign stage_trib[2] = l2_trib;
  assign stage_trib[3] = l3_trib;
  assign stage_trib[4] = l4_trib;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      stage_hold[i] = withhold_event(stage_trib[i], a2_hdr_valid, a2_hdr_trib, a2_abort_valid, a2_abort_trib,
                                     r2_release, r2_trib, issue_real3_any, rd_trib, flush_valid, flush_trib,
                                     walk_busy, walk_trib);
    end
    for (int i = 1; i < 5; i++) begin
      stage_restart[i] = restart_event(stage_trib[i], hw_valid, hw_restart, hw_trib, bw_valid, bw_restart, bw_trib,
                                       hd_wb_valid, hd_wb_release, hd_wb_trib, flush_valid, flush_trib);
      stage_lost[i]    = rd_ok & rd_lost & (rd_word == 2'd3) & (rd_trib == stage_trib[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pointer <= '0;
      l_valid       <= '0;
    end else begin
      sweep_pointer <= sweep_pointer + 7'd1;
      l_valid       <= {l_valid[3:1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    ls_row       <= 16'(1) << sweep_pointer[3:0];
    ls_group     <= GROUPS'(1) << sweep_pointer[6:4];
    l1_trib      <= sweep_pointer;
    l2_trib      <= l1_trib;
    l3_trib      <= l2_trib;
    l4_trib      <= l3_trib;
    l_hold[1]    <= stage_hold[0];
    l_hold[2]    <= l_hold[1] | stage_hold[1];
    l_hold[3]    <= l_hold[2] | stage_hold[2];
    l_hold[4]    <= l_hold[3] | stage_hold[3];
    l_restart[2] <= stage_restart[1];
    l_restart[3] <= l_restart[2] | stage_restart[2];
    l_restart[4] <= l_restart[3] | stage_restart[3];
    l_lost[2]    <= stage_lost[1];
    l_lost[3]    <= l_lost[2] | stage_lost[2];
    l_lost[4]    <= l_lost[3] | stage_lost[3];
  end

  // L2: level 2, head, held count and the two slots after the head
  logic [POOL_SLOT_W-1:0] ls_head_slot;
  logic                   ls_head_void;
  logic [POOL_SLOT_W-1:0] ls_part_base;
  logic [7:0]             ls_part_size;
  logic [8:0]             ls_advances;
  logic [8:0]             ls_held_in;
  logic [8:0]             ls_held_out;
  logic                   ls_held_void;
  logic [WAIT_W-1:0]      ls_wait;
  logic                   ls_restart;
  logic                   ls_lost_owed;
  logic [POOL_SLOT_W-1:0] ls_next;

  assign {ls_head_slot, ls_head_void, ls_part_base, ls_part_size, ls_advances, ls_held_in, ls_held_out,
          ls_held_void, ls_wait, ls_restart, ls_lost_owed} = ls_read;
  assign ls_slot = ls_head_void ? ls_part_base : ls_head_slot;
  assign ls_next = slot_after(ls_slot, ls_part_base, ls_part_size);

  typedef struct packed {
    logic [POOL_SLOT_W-1:0] next;
    logic [POOL_SLOT_W-1:0] after;
    logic [8:0]             advances;
    logic                   held;
    logic [WAIT_W-1:0]      wait_count;
    logic                   restart;
    logic                   lost_owed;
    logic                   single;
  } sweep_visit_t;

  sweep_visit_t l3_visit;
  sweep_visit_t l4_visit;

  always_ff @(posedge clk) begin
    l3_visit.next       <= ls_next;
    l3_visit.after      <= slot_after(ls_next, ls_part_base, ls_part_size);
    l3_visit.advances   <= ls_advances + 9'd1;
    l3_visit.held       <= ~ls_held_void & (ls_held_in != ls_held_out);
    l3_visit.wait_count <= ls_wait;
    l3_visit.restart    <= ls_restart;
    l3_visit.lost_owed  <= ls_lost_owed;
    l3_visit.single     <= ls_part_size == 8'd0;
    l4_visit            <= l3_visit;
  end

  // L4: the decision
  logic              hold_now;
  logic              restart_now;
  logic              lost_now;
  logic              skip_condition;
  logic              idle_condition;
  logic [8:0]        loss_limit;
  logic              skip;
  logic [WAIT_W-1:0] wait_new;
  logic [WAIT_W-1:0] wait_step;

  // A count above loss_limit is more than LOSS_TIMEOUT cycles of sweep
  // visits, because 128 x count > LOSS_TIMEOUT exactly when count >
  // LOSS_TIMEOUT / 128 rounded down
  assign loss_limit     = loss_timeout[15:7];
  assign hold_now       = l_hold[4] | stage_hold[4] | r2_real3;
  assign restart_now    = l4_visit.restart | l_restart[4] | stage_restart[4];
  assign lost_now       = l4_visit.lost_owed & ~(l_lost[4] | stage_lost[4]);
  assign skip_condition = l4_visit.held & ~lost_now & ls_empty;
  assign idle_condition = ~l4_visit.held & ~lost_now;
  assign wait_step      = (l4_visit.wait_count == '1) ? l4_visit.wait_count : l4_visit.wait_count + 10'd1;

  always_comb begin
    skip = 1'b0;
    if (restart_now) begin
      wait_new = lost_now ? 10'd0 : 10'd1;
    end else if (skip_condition) begin
      if (l4_visit.wait_count > {1'b0, loss_limit} && !hold_now) begin
        skip     = l_valid[4];
        wait_new = 10'd0;
      end else begin
        wait_new = wait_step;
      end
    end else if (idle_condition) begin
      wait_new = wait_step;
    end else begin
      wait_new = 10'd0;
    end
  end

  logic [WAIT_W-1:0] sw_wb_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_wb_valid <= 1'b0;
      sw_hi_valid <= 1'b0;
      sk_valid    <= 1'b0;
      cnt_lost    <= 1'b0;
    end else begin
      sw_wb_valid <= l_valid[4];
      sw_hi_valid <= sw_wb_valid;
      sk_valid    <= skip;
      cnt_lost    <= skip;
    end
  end

  assign sv_valid = l_valid[4];
  assign sv_trib  = l4_trib;

  always_ff @(posedge clk) begin
    sw_wb_trib <= l4_trib;
    sw_wb_wait <= wait_new;
    sw_wb_aged <= wait_new > {1'b0, loss_limit} + 10'd1;
    sw_hi_aged <= sw_wb_aged;
    sk_trib    <= l4_trib;
  end

  // ==========================================================================
  // Head write-back: release or skip
  // ==========================================================================

  // The sweep withholds a skip while a fourth word is in R2, so the two
  // never load the register in one cycle
  logic hd_wb_next_par;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_wb_valid <= 1'b0;
      hd_hi_valid <= 1'b0;
    end else begin
      hd_wb_valid <= release_write | skip;
      hd_hi_valid <= hd_wb_valid;
    end
  end

  // Row and group selects of the write-back, registered with it, so that no
  // decode lies on the row gates' enables
  logic [TRIB_W-1:0] hd_trib_next;
  logic [15:0]       hd_row;
  logic [GROUPS-1:0] hd_group;

  assign hd_trib_next = release_write ? r2_trib : l4_trib;

  always_ff @(posedge clk) begin
    hd_row   <= 16'(1) << hd_trib_next[3:0];
    hd_group <= GROUPS'(1) << hd_trib_next[6:4];
  end

  // Group select of a release, which alone opens the out gates
  logic [GROUPS-1:0] release_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_group <= '0;
    end else begin
      release_group <= (GROUPS'(1) << r2_trib[6:4]) & {GROUPS{release_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (release_write) begin
      hd_wb_trib     <= r2_trib;
      hd_wb_slot     <= rl_next;
      hd_wb_next_par <= rl_after[0];
      hd_wb_advances <= rl_advances + 9'd1;
      hd_wb_release  <= 1'b1;
      hd_wb_held_out <= rl_held_out + 9'd1;
    end else begin
      hd_wb_trib     <= l4_trib;
      hd_wb_slot     <= l4_visit.next;
      hd_wb_next_par <= l4_visit.after[0];
      hd_wb_advances <= l4_visit.advances;
      hd_wb_release  <= 1'b0;
      hd_wb_held_out <= '0;
    end
    hd_hi_trib     <= hd_wb_trib;
    hd_hi_slot     <= hd_wb_slot;
    hd_hi_advances <= hd_wb_advances;
    hd_hi_release  <= hd_wb_release;
    hd_hi_held_out <= hd_wb_held_out;
  end

  // ==========================================================================
  // Lookup of the slot after a new head
  // ==========================================================================

  // N1 is the cycle in which the advance lands, N2 the level-2 cycle in
  // pool_write, and next_ready is set at the end of N2 + 1. A flush of the
  // tributary on the way cancels it.
  logic              nh1_valid;
  logic              nh2_valid;
  logic              nh3_valid;
  logic [TRIB_W-1:0] nh1_trib;
  logic [TRIB_W-1:0] nh2_trib;
  logic [TRIB_W-1:0] nh3_trib;

  assign nh_slot = release_write ? rl_after : l4_visit.after;

  always_ff @(posedge clk) begin
    if (rst) begin
      nh1_valid <= 1'b0;
      nh2_valid <= 1'b0;
      nh3_valid <= 1'b0;
    end else begin
      nh1_valid <= (release_write & (rl_part_size != 8'd0)) | (skip & ~l4_visit.single);
      nh2_valid <= nh1_valid & ~(flush_valid & (flush_trib == nh1_trib));
      nh3_valid <= nh2_valid & nh_full & ~(flush_valid & (flush_trib == nh2_trib));
    end
  end

  always_ff @(posedge clk) begin
    nh1_trib <= release_write ? r2_trib : l4_trib;
    nh2_trib <= nh1_trib;
    nh3_trib <= nh2_trib;
  end

  // ==========================================================================
  // Egress context: fill time of the last released cell
  // ==========================================================================

  // The tag is read in X + 3 and its data is here in X + 5. The sweep reads
  // the context in the cycle after each sweep_valid, and a write that meets
  // such a read waits one cycle in the hold register.
  logic              ectx_q1;
  logic              ectx_q2;
  logic [TRIB_W-1:0] ectx_trib_q1;
  logic [TRIB_W-1:0] ectx_trib_q2;
  logic              ectx_hold;
  logic [TRIB_W-1:0] ectx_hold_trib;
  logic [SEQ_W+TIME_W-1:0] ectx_hold_data;
  logic              sweep_read;
  logic [TRIB_W-1:0] sweep_trib_q;
  logic              ectx_write;
  logic [TRIB_W-1:0] ectx_trib;
  logic [SEQ_W+TIME_W-1:0] ectx_data;
  logic              ectx_ce;
  logic [TRIB_W-1:0] ectx_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]       ectx_rdata;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (rst) begin
      ectx_q1    <= 1'b0;
      ectx_q2    <= 1'b0;
      ectx_hold  <= 1'b0;
      sweep_read <= 1'b0;
    end else begin
      ectx_q1    <= tag_rd_valid;
      ectx_q2    <= ectx_q1;
      ectx_hold  <= sweep_read & (ectx_q2 | ectx_hold);
      sweep_read <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    ectx_trib_q1 <= hd_wb_trib;
    ectx_trib_q2 <= ectx_trib_q1;
    sweep_trib_q <= sweep_trib;
    if (ectx_q2) begin
      ectx_hold_trib <= ectx_trib_q2;
      ectx_hold_data <= tag_rd_data;
    end
  end

  assign ectx_write = ~sweep_read & (ectx_q2 | ectx_hold);
  assign ectx_trib  = ectx_hold ? ectx_hold_trib : ectx_trib_q2;
  assign ectx_data  = ectx_hold ? ectx_hold_data : tag_rd_data;
  assign ectx_ce    = ectx_write | sweep_read;
  assign ectx_addr  = sweep_read ? sweep_trib_q : ectx_trib;

  sram_128x64 u_ectx (
    .clk   (clk),
    .ce    (ectx_ce),
    .we    (ectx_write),
    .addr  (ectx_addr),
    .wdata ({{(64-SEQ_W-TIME_W){1'b0}}, ectx_data}),
    .rdata (ectx_rdata)
  );

  // ==========================================================================
  // Loop sweep port
  // ==========================================================================

  // The row select is registered in S - 1, level 1 in S and level 2 in
  // S + 1, and the results are registered for S + 2. Register accesses use
  // the port in the other cycles.
  logic lp_sweep1;
  logic lp_sweep2;

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      lp_row   <= 16'(1) << sweep_trib[3:0];
      lp_group <= GROUPS'(1) << sweep_trib[6:4];
    end else begin
      lp_row   <= 16'(1) << part_trib[3:0];
      lp_group <= GROUPS'(1) << part_trib[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lp_sweep1 <= 1'b0;
      lp_sweep2 <= 1'b0;
    end else begin
      lp_sweep1 <= sweep_valid;
      lp_sweep2 <= lp_sweep1;
    end
  end

  always_ff @(posedge clk) begin
    if (lp_sweep2) begin
      sweep_enable     <= lp_enable;
      sweep_fill_valid <= lp_fill_valid;
      sweep_fill_time  <= ectx_rdata[TIME_W-1:0];
      sweep_count      <= lp_held_void ? 9'd0 : lp_held_in - lp_held_out;
      sweep_size       <= {1'b0, lp_part_size} + 9'd1;
    end
  end

  // ==========================================================================
  // Row flags
  // ==========================================================================

  logic [TRIBS-1:0] hw_hot;
  logic [TRIBS-1:0] bw_hot;
  logic [TRIBS-1:0] hd_hot;
  logic [TRIBS-1:0] sw_hot;
  logic [TRIBS-1:0] flush_hot;
  logic [TRIBS-1:0] land_hot;
  logic [TRIBS-1:0] issue_hot;
  logic [TRIBS-1:0] word0_hot;
  logic [TRIBS-1:0] word3_hot;
  logic [TRIBS-1:0] advance_hot;
  logic [TRIBS-1:0] lost3_hot;
  logic [TRIBS-1:0] skip_hot;
  logic [TRIBS-1:0] release_hot;
  logic [TRIBS-1:0] fill_hot;
  logic [TRIBS-1:0] nh_hot;
  logic [TRIBS-1:0] ectx_hot;
  logic [TRIBS-1:0] head_ready_q;
  logic [TRIBS-1:0] head_par_q;
  logic             flush_head_par;
  logic             flush_next_par;

  // pool_write loads hw_trib from a2_hdr_trib and bw_trib from
  // a2_abort_trib in every cycle, and their valids from a2_hdr_valid and
  // a2_abort_write, so the row and group selects of both write-backs are
  // registered here from the latter, beside the row gates. The group
  // selects carry the valids, so no single flop fans out to every gate.
  logic [15:0]       hw_row;
  logic [GROUPS-1:0] hw_group;
  logic [15:0]       bw_row;
  logic [GROUPS-1:0] bw_group;

  always_ff @(posedge clk) begin
    hw_row <= 16'(1) << a2_hdr_trib[3:0];
    bw_row <= 16'(1) << a2_abort_trib[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_group <= '0;
      bw_group <= '0;
    end else begin
      hw_group <= (GROUPS'(1) << a2_hdr_trib[6:4]) & {GROUPS{a2_hdr_valid}};
      bw_group <= (GROUPS'(1) << a2_abort_trib[6:4]) & {GROUPS{a2_abort_write}};
    end
  end

  // Sweep write-back selects, from the tributary in L4
  logic [15:0]       sw_row;
  logic [GROUPS-1:0] sw_group;

  always_ff @(posedge clk) begin
    sw_row <= 16'(1) << l4_trib[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_group <= '0;
    end else begin
      sw_group <= (GROUPS'(1) << l4_trib[6:4]) & {GROUPS{l_valid[4]}};
    end
  end

  // The new partition lands a cycle after the flush. flush_group is
  // registered from the next flush tributary, so it serves the landing too.
  logic [15:0] land_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_row <= '0;
    end else begin
      land_row <= (16'(1) << flush_trib_next[3:0]) & {16{flush_valid}};
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      hw_hot[16*g +: 16]      = hw_row & {16{hw_group[g]}};
      bw_hot[16*g +: 16]      = bw_row & {16{bw_group[g]}};
      sw_hot[16*g +: 16]      = sw_row & {16{sw_group[g]}};
      hd_hot[16*g +: 16]      = hd_row & {16{hd_group[g] & hd_wb_valid}};
      release_hot[16*g +: 16] = hd_row & {16{release_group[g]}};
      flush_hot[16*g +: 16]   = flush_row & {16{flush_group[g]}};
      land_hot[16*g +: 16]    = land_row & {16{flush_group[g]}};
    end
  end

  assign issue_hot   = rd_hot & {TRIBS{rd_ok}};
  assign word0_hot   = issue_hot & {TRIBS{rd_word == 2'd0}};
  assign word3_hot   = issue_hot & {TRIBS{rd_word == 2'd3}};
  assign lost3_hot   = word3_hot & {TRIBS{rd_lost}};
  assign skip_hot    = hd_hot & {TRIBS{~hd_wb_release}};
  assign advance_hot = (word3_hot & {TRIBS{~rd_lost}}) | skip_hot;
  assign fill_hot    = decode(fl_trib) & {TRIBS{fl_valid}};
  assign nh_hot      = decode(nh3_trib) & {TRIBS{nh3_valid}};
  assign ectx_hot    = decode(ectx_trib) & {TRIBS{ectx_write}};

  assign flush_head_par = part_base_pend[0];
  assign flush_next_par = (part_size_pend == 8'd0) ? part_base_pend[0] : ~part_base_pend[0];

  // A flush or a register write wins over every other strobe of its row
  always_ff @(posedge clk) begin
    if (rst) begin
      enable       <= '0;
      relock       <= '1;
      held_void    <= '0;
      head_void    <= '0;
      restart      <= '0;
      aged         <= '0;
      fill_valid   <= '0;
      head_ready_q <= '0;
      next_ready   <= '0;
      lost_owed    <= '0;
      reading      <= '0;
      head_par_q   <= '0;
      next_par     <= '1;
    end else begin
      enable       <= (enable_hot & enable_data) | (enable & ~enable_hot);
      relock       <= flush_hot | enable_rise | (relock & ~(hw_hot & {TRIBS{hw_clear}}));
      held_void    <= flush_hot | (held_void & ~(hw_hot & {TRIBS{hw_clear}}));
      head_void    <= flush_hot | (head_void & ~hd_hot);
      restart      <= flush_hot | (hw_hot & {TRIBS{hw_restart}}) | (bw_hot & {TRIBS{bw_restart}}) | release_hot
                    | (restart & ~sw_hot);
      aged         <= (sw_hot & {TRIBS{sw_wb_aged}}) | (aged & ~sw_hot);
      fill_valid   <= ~flush_hot & (fill_valid | ectx_hot);
      head_ready_q <= ~flush_hot & ((advance_hot & (next_ready | (fill_hot & {TRIBS{fl_next}})))
                                  | (~advance_hot & (head_ready_q | (fill_hot & {TRIBS{fl_head}}))));
      next_ready   <= ~flush_hot & ~advance_hot & (next_ready | (fill_hot & {TRIBS{fl_next}}) | nh_hot);
      lost_owed    <= ~flush_hot & ~lost3_hot & (lost_owed | skip_hot);
      reading      <= ~flush_hot & ~word3_hot & (reading | word0_hot);
      head_par_q   <= (flush_hot & {TRIBS{flush_head_par}})
                    | (~flush_hot & advance_hot & next_par)
                    | (~flush_hot & ~advance_hot & head_par_q);
      next_par     <= (flush_hot & {TRIBS{flush_next_par}})
                    | (~flush_hot & hd_hot & {TRIBS{hd_wb_next_par}})
                    | (~flush_hot & ~hd_hot & next_par);
    end
  end

  assign head_ready = head_ready_q;
  assign head_par   = head_par_q;

  // ==========================================================================
  // Row fields
  // ==========================================================================

  // Every row of a field loads the same bus, which carries the reset value
  // while the reset is high, so a row holds no select beyond its clock gate.
  // Partition base and head slot reset to 4t, so their buses come as a set
  // and a clear copy and each row bit takes the one its reset value needs.

  // The gates and the buses take the reset from registered copies, one for
  // the buses and one beside each group of 16 rows, so that the pin reaches
  // no gate enable. The fields then enter and leave reset one cycle after
  // the pin. Every strobe that writes a row comes from a flop that leaves
  // reset at the pin's edge, so no row write falls in the cycle after
  // release, and the extra gated edge loads the reset values once more.
  logic              bus_rst;
  logic [GROUPS-1:0] row_rst;

  // The keep attributes stop synthesis from merging the equal copies
  (* keep *)
  always_ff @(posedge clk) begin
    bus_rst <= rst;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_row_rst
    (* keep *)
    always_ff @(posedge clk) begin
      row_rst[g] <= rst;
    end
  end

  logic [POOL_SLOT_W-1:0] base_set;
  logic [POOL_SLOT_W-1:0] base_clear;
  logic [7:0]             size_bus;
  logic [POOL_SLOT_W-1:0] slot_set;
  logic [POOL_SLOT_W-1:0] slot_clear;
  logic [8:0]             advances_bus;
  logic [8:0]             held_out_bus;
  logic [8:0]             seq_bus;
  logic                   seq_load;
  logic [8:0]             header_bus;
  logic [8:0]             abort_bus;
  logic [WAIT_W-1:0]      wait_bus;

  assign base_set     = part_base_pend | {POOL_SLOT_W{bus_rst}};
  assign base_clear   = part_base_pend & ~{POOL_SLOT_W{bus_rst}};
  assign size_bus     = bus_rst ? 8'd3 : part_size_pend;
  assign slot_set     = hd_wb_slot | {POOL_SLOT_W{bus_rst}};
  assign slot_clear   = hd_wb_slot & ~{POOL_SLOT_W{bus_rst}};
  assign advances_bus = hd_wb_advances & ~{9{bus_rst}};
  assign held_out_bus = hd_wb_held_out & ~{9{bus_rst}};
  assign seq_bus      = hw_seq_base & ~{9{bus_rst}};
  assign seq_load     = hw_seq_we | bus_rst;
  assign header_bus   = hw_held_in & ~{9{bus_rst}};
  assign abort_bus    = bw_held_in & ~{9{bus_rst}};
  assign wait_bus     = sw_wb_wait & ~{WAIT_W{bus_rst}};

  for (genvar t = 0; t < TRIBS; t++) begin : g_row
    localparam logic [POOL_SLOT_W-1:0] RESET_SLOT = POOL_SLOT_W'(4 * t);

    logic part_clk;
    logic head_clk;
    logic out_clk;
    logic seq_clk;
    logic in_clk;
    logic wait_clk;
    logic header_we;

    assign header_we = hw_hot[t] & hw_held_we;

    clock_gate u_part_gate (
      .clk     (clk),
      .enable  (land_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (part_clk)
    );

    clock_gate u_head_gate (
      .clk     (clk),
      .enable  (hd_hot[t] & ~flush_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    clock_gate u_out_gate (
      .clk     (clk),
      .enable  (release_hot[t] & ~flush_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    // hw_seq_we is the re-lock decision of A2, known only at the end of the
    // cycle before, so it is a data enable of the row and the gate opens for
    // every header write-back
    clock_gate u_seq_gate (
      .clk     (clk),
      .enable  (hw_hot[t] & ~flush_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (seq_clk)
    );

    clock_gate u_in_gate (
      .clk     (clk),
      .enable  ((header_we | bw_hot[t]) & ~flush_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (in_clk)
    );

    clock_gate u_wait_gate (
      .clk     (clk),
      .enable  (sw_hot[t]),
      .reset   (row_rst[t/16]),
      .test_en (scan_en),
      .gclk    (wait_clk)
    );

    logic [POOL_SLOT_W-1:0] base_q;
    logic [7:0]             size_q;
    logic [POOL_SLOT_W-1:0] slot_q;
    logic [8:0]             advances_q;
    logic [8:0]             held_out_q;
    logic [8:0]             seq_q;
    logic [8:0]             held_in_q;
    logic [WAIT_W-1:0]      wait_q;

    always_ff @(posedge part_clk) begin
      for (int b = 0; b < POOL_SLOT_W; b++) begin
        base_q[b] <= RESET_SLOT[b] ? base_set[b] : base_clear[b];
      end
      size_q <= size_bus;
    end

    always_ff @(posedge head_clk) begin
      for (int b = 0; b < POOL_SLOT_W; b++) begin
        slot_q[b] <= RESET_SLOT[b] ? slot_set[b] : slot_clear[b];
      end
      advances_q <= advances_bus;
    end

    always_ff @(posedge out_clk) begin
      held_out_q <= held_out_bus;
    end

    always_ff @(posedge seq_clk) begin
      if (seq_load) begin
        seq_q <= seq_bus;
      end
    end

    always_ff @(posedge in_clk) begin
      held_in_q <= header_we ? header_bus : abort_bus;
    end

    always_ff @(posedge wait_clk) begin
      wait_q <= wait_bus;
    end

    assign part_base[t]  = base_q;
    assign part_size[t]  = size_q;
    assign head_slot[t]  = slot_q;
    assign advances[t]   = advances_q;
    assign held_out[t]   = held_out_q;
    assign seq_base[t]   = seq_q;
    assign held_in[t]    = held_in_q;
    assign wait_count[t] = wait_q;
  end

endmodule
