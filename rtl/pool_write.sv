// ----------------------------------------------------------------------------
// pool_write.sv    arrival check, slot table, tags and pool writes
// ----------------------------------------------------------------------------

module pool_write
  import sar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [TIME_W-1:0]         time_egr,

  // Receive planes
  input  logic [PLANES-1:0]         rx_hdr_valid,
  input  logic [PLANES*BEAT_W-1:0]  rx_hdr_data,
  input  logic [PLANES-1:0]         rx_word_valid,
  input  logic [PLANES*2-1:0]       rx_word_index,
  input  logic [PLANES*WORD_W-1:0]  rx_word_data,
  input  logic [PLANES-1:0]         rx_cell_abort,

  // Tributary table lookup in reorder, asked a cycle ahead
  output logic [TRIB_W-1:0]         lk_next_trib,
  input  logic [SEQ_W-1:0]          lk_expected,
  input  logic [7:0]                lk_head,
  input  logic [8:0]                lk_slot,
  input  logic [8:0]                lk_size,
  input  logic                      lk_few,     // held count below four
  input  logic [1:0]                lk_count,   // low two bits of the held count
  input  logic                      lk_relock,
  input  logic                      lk_idle,
  input  logic                      lk_enable,

  // Commits to reorder
  output logic                      cm_valid,
  output logic [TRIB_W-1:0]         cm_trib,
  output logic                      cm_relock,
  output logic [SEQ_W-1:0]          cm_seq,
  output logic                      ab_valid,
  output logic [TRIB_W-1:0]         ab_trib,
  output logic                      a2_valid,
  output logic [TRIB_W-1:0]         a2_trib,
  output logic                      full_valid,
  output logic [TRIB_W-1:0]         full_trib,
  output logic [8:0]                full_slot,

  // Commits from reorder
  input  logic                      rel_valid,
  input  logic [TRIB_W-1:0]         rel_trib,
  input  logic [8:0]                rel_slot,
  input  logic                      skip_valid,
  input  logic [TRIB_W-1:0]         skip_trib,
  input  logic                      flush_valid,
  input  logic [TRIB_W-1:0]         flush_trib,
  input  logic [8:0]                flush_base,
  input  logic [8:0]                flush_size,
  output logic                      walk_busy,

  // Slot table lookups for reorder
  input  logic [8:0]                hd_slot,
  output logic [1:0]                hd_state,
  input  logic [8:0]                ls_slot,
  output logic [1:0]                ls_state,

  // Tag read for a released cell, data two cycles later
  input  logic                      tag_rd_valid,
  input  logic [8:0]                tag_rd_slot,
  output logic [SEQ_W+TIME_W-1:0]   tag_rd_data,

  // Pool write port and banks taken two cycles on
  output logic                      wr_valid,
  output logic [2:0]                wr_bank,
  output logic [7:0]                wr_row,
  output logic [WORD_W-1:0]         wr_data,
  output logic [POOL_BANKS-1:0]     bank_busy,

  // Counter pulses
  output logic                      cnt_late,
  output logic                      cnt_dup,
  output logic                      cnt_window,
  output logic                      cnt_relock,
  output logic                      cnt_abort,
  output logic                      cnt_egr_drop
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] FULL     = 2'd2;

  localparam int SLOTS  = POOL_CELLS;
  localparam int TAG_W  = SEQ_W + TIME_W;

  // ==========================================================================
  // Plane slots
  // ==========================================================================

  // Plane p owns the arrival slot when phase == p and captures a word when
  // phase == p + 3, so a word is never taken before its header's commit
  logic [1:0] phase;
  logic [1:0] op_plane;
  logic [1:0] capture_plane;
  logic [1:0] busy_plane;
  logic [1:0] next_plane;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign op_plane      = phase;
  assign next_plane    = phase + 2'd1;
  assign capture_plane = phase + 2'd1;
  assign busy_plane    = phase + 2'd3;

  // ==========================================================================
  // Plane state
  // ==========================================================================

  // The header of the plane whose arrival slot comes next is registered one
  // cycle early, so stage A1 starts from a flop. A header shown in the slot
  // cycle itself is not taken then.
  logic [BEAT_W-1:0] next_header;

  always_ff @(posedge clk) begin
    next_header <= rx_hdr_data[BEAT_W*next_plane +: BEAT_W];
  end

  assign lk_next_trib = rx_hdr_data[BEAT_W*next_plane + HDR_TRIB_LSB +: TRIB_W];

  logic [PLANES-1:0] hdr_pending;
  logic [PLANES-1:0] abort_pending;
  logic [PLANES-1:0] word_pending;
  logic [PLANES-1:0] cell_open;
  logic [8:0]        cell_slot  [PLANES];
  logic [TRIB_W-1:0] cell_trib  [PLANES];
  logic [1:0]        cell_words [PLANES];
  logic [2:0]        abort_count [PLANES];

  logic              op_hdr;
  logic              op_abort;
  // The destination slice field is not checked here, the fabric has routed the cell
  // verilator lint_off UNUSEDSIGNAL
  logic [BEAT_W-1:0] op_header;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]        op_abort_slot;
  logic [TRIB_W-1:0] op_abort_trib;

  assign op_hdr        = hdr_pending[op_plane] & ~rx_hdr_valid[op_plane] & ~rx_cell_abort[op_plane];
  assign op_abort      = abort_pending[op_plane] & cell_open[op_plane];
  assign op_header     = next_header;
  assign op_abort_slot = cell_slot[op_plane];
  assign op_abort_trib = cell_trib[op_plane];

  // ==========================================================================
  // Stage A1: tributary row and slot arithmetic
  // ==========================================================================

  logic [TRIB_W-1:0] a1_trib;
  logic [SEQ_W-1:0]  a1_seq;
  logic [44:0]       a1_time;
  logic [TIME_W-1:0] a1_fill_time;

  assign a1_trib = op_header[HDR_TRIB_LSB +: TRIB_W];
  assign a1_seq  = op_header[HDR_SEQ_LSB +: SEQ_W];
  assign a1_time = op_header[HDR_TIME_W-1:0];

  // Fill time bits 47:45 come from the local time base
  always_comb begin
    if (a1_time <= time_egr[44:0]) begin
      a1_fill_time = {time_egr[47:45], a1_time};
    end else begin
      a1_fill_time = {time_egr[47:45] - 3'd1, a1_time};
    end
  end

  // Operation now in A2, for forwarding
  logic              a2_hdr;
  logic              a2_abort;
  logic [TRIB_W-1:0] a2_hdr_trib;
  logic [SEQ_W-1:0]  a2_seq;
  logic [TRIB_W-1:0] a2_abort_trib;
  logic              commit_accept;
  logic              commit_relock;

  // Commits of this cycle that A2 must see
  logic fwd_advance;
  logic fwd_release;
  logic fwd_prev_accept;
  logic fwd_prev_relock;
  logic fwd_prev_abort;
  logic fwd_self_abort;
  logic fwd_flush;
  logic fwd_flush_abort;

  assign fwd_release     = rel_valid & (rel_trib == a1_trib);
  assign fwd_advance     = fwd_release | (skip_valid & (skip_trib == a1_trib));
  assign fwd_prev_accept = commit_accept & (a2_hdr_trib == a1_trib);
  assign fwd_prev_relock = commit_relock & (a2_hdr_trib == a1_trib);
  assign fwd_prev_abort  = ab_valid & (ab_trib == a1_trib);
  assign fwd_self_abort  = op_abort & (op_abort_trib == a1_trib);
  assign fwd_flush       = flush_valid & (flush_trib == a1_trib);
  assign fwd_flush_abort = flush_valid & (flush_trib == op_abort_trib);

  // Slot base + ((head + distance) mod size), for a distance up to size,
  // from the head slot base + head. Both sums are formed side by side and
  // one is chosen, to keep A1 short.
  function automatic logic [8:0] wrap_slot(input logic [8:0] slot, input logic [7:0] head,
                                           input logic [SEQ_W-1:0] distance, input logic [8:0] size);
    logic       in_range;
    logic [8:0] straight;
    logic [8:0] wrapped;
    in_range = ({2'b00, head} + {1'b0, distance}) < {1'b0, size};
    straight = slot + distance;
    wrapped  = slot + distance - size;
    return in_range ? straight : wrapped;
  endfunction

  // Distances: normal, after a forwarded release or skip, after a forwarded re-lock
  logic [SEQ_W-1:0] dist_normal;
  logic [SEQ_W-1:0] dist_advanced;
  logic [SEQ_W-1:0] dist_relocked;
  logic [8:0]       slot_normal;
  logic [8:0]       slot_relocked;
  logic [8:0]       slot_head;
  logic [8:0]       slot_head_next;

  assign dist_normal    = a1_seq - lk_expected;
  assign dist_advanced  = dist_normal - SEQ_W'(1);
  assign dist_relocked  = a1_seq - a2_seq;
  assign slot_normal    = wrap_slot(lk_slot, lk_head, dist_normal, lk_size);
  assign slot_relocked  = wrap_slot(lk_slot, lk_head, dist_relocked, lk_size);
  assign slot_head      = lk_slot;
  assign slot_head_next = wrap_slot(lk_slot, lk_head, SEQ_W'(1), lk_size);

  // Classification of one distance: late, out of window, and the two re-lock
  // cases (ahead of the window, or late by more than the partition)
  typedef struct packed {
    logic late;
    logic window;
    logic ahead;
    logic far_late;
  } class_t;

  function automatic class_t classify(input logic [SEQ_W-1:0] distance, input logic [8:0] size);
    class_t result;
    result.late     = distance[SEQ_W-1];
    result.window   = {1'b0, distance} >= {1'b0, size};
    result.ahead    = result.window & ~result.late;
    result.far_late = result.late & ({1'b0, distance} < (10'd512 - {1'b0, size}));
    return result;
  endfunction

  // A2 register
  logic              a2_fwd_advance;
  logic              a2_fwd_relock;
  logic              a2_fwd_flush;
  logic              a2_fwd_flush_abort;
  logic              a2_enable;
  logic              a2_relock_flag;
  logic              a2_idle;
  logic              a2_empty_kept;
  logic              a2_empty_added;
  logic              a2_count_prev;
  class_t            a2_class_normal;
  class_t            a2_class_advanced;
  class_t            a2_class_relocked;
  logic [8:0]        a2_slot_relock;
  logic [8:0]        a2_slot_other;
  logic              a2_relock;
  logic [8:0]        a2_slot;
  logic [TIME_W-1:0] a2_fill_time;
  logic [1:0]        a2_plane;
  logic [8:0]        a2_abort_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_hdr   <= 1'b0;
      a2_abort <= 1'b0;
    end else begin
      a2_hdr   <= op_hdr;
      a2_abort <= op_abort;
    end
  end

  // Count before this operation's own abort is applied: the table value,
  // less this cycle's release and abort commits, less the own abort. It is
  // compared here for both outcomes of the commit in A2, which selects one.
  logic [1:0] count_less;

  assign count_less = 2'(fwd_release) + 2'(fwd_prev_abort) + 2'(fwd_self_abort);

  always_ff @(posedge clk) begin
    a2_hdr_trib        <= a1_trib;
    a2_seq             <= a1_seq;
    a2_abort_trib      <= op_abort_trib;
    a2_abort_slot      <= op_abort_slot;
    a2_plane           <= op_plane;
    a2_fill_time       <= a1_fill_time;
    a2_fwd_advance     <= fwd_advance;
    a2_fwd_relock      <= fwd_prev_relock;
    a2_fwd_flush       <= fwd_flush;
    a2_fwd_flush_abort <= fwd_flush_abort;
    a2_enable          <= lk_enable;
    a2_relock_flag     <= lk_relock & ~fwd_prev_accept & ~fwd_prev_relock;
    a2_idle            <= lk_idle & ~fwd_advance & ~fwd_prev_accept & ~fwd_prev_relock & ~fwd_prev_abort;
    a2_empty_kept      <= lk_few & (lk_count == count_less);
    a2_empty_added     <= lk_few & ({1'b0, lk_count} + 3'd1 == {1'b0, count_less});
    a2_count_prev      <= fwd_prev_accept | fwd_prev_relock;
    a2_class_normal    <= classify(dist_normal, lk_size);
    a2_class_advanced  <= classify(dist_advanced, lk_size);
    a2_class_relocked  <= classify(dist_relocked, lk_size);
    a2_slot_relock     <= fwd_advance ? slot_head_next : slot_head;
    a2_slot_other      <= fwd_prev_relock ? slot_relocked : slot_normal;
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [1:0] slot_state [SLOTS];

  logic       reserve_valid;
  logic       free_valid;
  logic [8:0] free_slot;
  logic       fill_valid;
  logic [8:0] fill_slot;
  logic       walk_valid;
  logic [8:0] walk_slot;
  logic [8:0]        walk_left;
  logic [TRIB_W-1:0] walk_trib;

  // A release is written to the table one cycle after its commit, below
  // every other write, and the four lookups see its slot as empty in that
  // cycle. The slot sum of the release then ends at a register.
  logic       rel_late;
  logic [8:0] rel_late_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_late <= 1'b0;
    end else begin
      rel_late <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_late_slot <= rel_slot;
  end

  logic hd_released;
  logic ls_released;
  logic relock_released;
  logic other_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < SLOTS; c++) begin
        slot_state[c] <= EMPTY;
      end
    end else begin
      if (rel_late) begin
        slot_state[rel_late_slot] <= EMPTY;
      end
      if (walk_valid) begin
        slot_state[walk_slot] <= EMPTY;
      end
      if (free_valid) begin
        slot_state[free_slot] <= EMPTY;
      end
      if (fill_valid) begin
        slot_state[fill_slot] <= FULL;
      end
      if (reserve_valid) begin
        slot_state[a2_slot] <= RESERVED;
      end
    end
  end

  assign hd_released = rel_late & (rel_late_slot == hd_slot);
  assign ls_released = rel_late & (rel_late_slot == ls_slot);
  assign hd_state    = hd_released ? EMPTY : slot_state[hd_slot];
  assign ls_state    = ls_released ? EMPTY : slot_state[ls_slot];

  // ==========================================================================
  // Stage A2: decide and commit
  // ==========================================================================

  class_t     a2_class;
  logic       a2_flush_now;
  logic       a2_dropped;
  logic       a2_empty_trib;
  logic       a2_duplicate;

  always_comb begin
    if (a2_fwd_relock) begin
      a2_class = a2_class_relocked;
    end else if (a2_fwd_advance) begin
      a2_class = a2_class_advanced;
    end else begin
      a2_class = a2_class_normal;
    end
  end

  // The tributary holds no cell when the table count equals the commits to
  // take off less the one to add
  assign a2_empty_trib = a2_count_prev ? a2_empty_added : a2_empty_kept;
  assign a2_flush_now  = flush_valid & (flush_trib == a2_hdr_trib);
  assign a2_dropped    = ~a2_enable | a2_fwd_flush | a2_flush_now | (walk_busy & (walk_trib == a2_hdr_trib));
  // A late cell re-locks only after the tributary has been idle for the loss
  // timeout, so a straggler never moves the expected sequence back
  assign a2_relock     = a2_empty_trib & (a2_class.ahead | (a2_class.far_late & a2_idle) | a2_relock_flag);

  // Both candidate slots are looked up straight from their registers, and the
  // re-lock decision only selects between the results. The operation's own
  // abort frees its slot first.
  logic [1:0] state_relock;
  logic [1:0] state_other;
  logic       taken_relock;
  logic       taken_other;

  assign relock_released = rel_late & (rel_late_slot == a2_slot_relock);
  assign other_released  = rel_late & (rel_late_slot == a2_slot_other);
  assign state_relock    = relock_released ? EMPTY : slot_state[a2_slot_relock];
  assign state_other     = other_released ? EMPTY : slot_state[a2_slot_other];
  assign taken_relock = (state_relock != EMPTY) & ~(a2_abort & (a2_abort_slot == a2_slot_relock));
  assign taken_other  = (state_other != EMPTY) & ~(a2_abort & (a2_abort_slot == a2_slot_other));

  assign a2_slot      = a2_relock ? a2_slot_relock : a2_slot_other;
  assign a2_duplicate = a2_relock ? taken_relock : taken_other;

  logic hdr_drop_disabled;
  logic hdr_drop_late;
  logic hdr_drop_window;
  logic hdr_drop_dup;
  logic abort_commit;

  assign hdr_drop_disabled = a2_hdr & a2_dropped;
  assign hdr_drop_late     = a2_hdr & ~a2_dropped & ~a2_relock & a2_class.late;
  assign hdr_drop_window   = a2_hdr & ~a2_dropped & ~a2_relock & ~a2_class.late & a2_class.window;
  assign hdr_drop_dup      = a2_hdr & ~a2_dropped & ~(~a2_relock & (a2_class.late | a2_class.window)) & a2_duplicate;
  assign commit_relock     = a2_hdr & ~a2_dropped & a2_relock & ~a2_duplicate;
  assign commit_accept     = a2_hdr & ~a2_dropped & ~a2_relock & ~a2_class.late & ~a2_class.window & ~a2_duplicate;

  assign abort_commit = a2_abort & ~a2_fwd_flush_abort & ~(flush_valid & (flush_trib == a2_abort_trib));

  assign cm_valid  = commit_accept | commit_relock;
  assign cm_trib   = a2_hdr_trib;
  assign cm_relock = commit_relock;
  assign cm_seq    = a2_seq;
  assign ab_valid  = abort_commit;
  assign ab_trib   = a2_abort_trib;
  assign a2_valid  = a2_hdr;
  assign a2_trib   = a2_hdr_trib;

  assign reserve_valid = cm_valid;
  assign free_valid    = abort_commit;
  assign free_slot     = a2_abort_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_late     <= 1'b0;
      cnt_dup      <= 1'b0;
      cnt_window   <= 1'b0;
      cnt_relock   <= 1'b0;
      cnt_egr_drop <= 1'b0;
    end else begin
      cnt_late     <= hdr_drop_late;
      cnt_dup      <= hdr_drop_dup;
      cnt_window   <= hdr_drop_window;
      cnt_relock   <= commit_relock;
      cnt_egr_drop <= hdr_drop_disabled;
    end
  end

  // ==========================================================================
  // Plane bookkeeping
  // ==========================================================================

  logic capture;
  logic capture_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_pending   <= '0;
      abort_pending <= '0;
      word_pending  <= '0;
      cell_open     <= '0;
      for (int p = 0; p < PLANES; p++) begin
        cell_slot[p]   <= '0;
        cell_trib[p]   <= '0;
        cell_words[p]  <= '0;
        abort_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin

        // Abort: an unchecked header is cancelled, a checked one is settled in
        // the plane's next slot, when its decision is known
        abort_count[p] <= abort_count[p]
                        + 3'(rx_cell_abort[p] && abort_count[p] != 3'd7)
                        - 3'(op_plane == 2'(p) && abort_count[p] != 3'd0);

        if (rx_cell_abort[p] && !hdr_pending[p]) begin
          abort_pending[p] <= 1'b1;
        end else if (op_plane == 2'(p)) begin
          abort_pending[p] <= 1'b0;
        end

        if (rx_hdr_valid[p]) begin
          hdr_pending[p] <= 1'b1;
        end else if (rx_cell_abort[p]) begin
          hdr_pending[p] <= 1'b0;
        end else if (op_plane == 2'(p) && op_hdr) begin
          hdr_pending[p] <= 1'b0;
        end

        // A word shown in its own capture slot is taken at once and must not
        // stay pending, or the next slot would write it a second time
        if (rx_cell_abort[p]) begin
          word_pending[p] <= 1'b0;
        end else if (capture_plane == 2'(p)) begin
          word_pending[p] <= 1'b0;
        end else if (rx_word_valid[p]) begin
          word_pending[p] <= 1'b1;
        end

        if (op_plane == 2'(p) && op_abort) begin
          cell_open[p] <= 1'b0;
        end

        if (capture && capture_plane == 2'(p)) begin
          cell_words[p] <= cell_words[p] + 2'd1;
          if (capture_last) begin
            cell_open[p] <= 1'b0;
          end
        end

        // A flushed tributary's cells stop here and their aborts are void
        if (flush_valid && cell_open[p] && cell_trib[p] == flush_trib) begin
          cell_open[p] <= 1'b0;
        end

        // Accepted cell opens for capture
        if (cm_valid && a2_plane == 2'(p)) begin
          cell_open[p]  <= 1'b1;
          cell_slot[p]  <= a2_slot;
          cell_trib[p]  <= a2_hdr_trib;
          cell_words[p] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_abort <= 1'b0;
    end else begin
      cnt_abort <= abort_count[op_plane] != 3'd0;
    end
  end

  // ==========================================================================
  // Word capture and pool write
  // ==========================================================================

  logic              capture_word;
  logic [1:0]        capture_index;
  logic [8:0]        capture_slot;
  logic              write_clk;

  assign capture_word  = word_pending[capture_plane] | rx_word_valid[capture_plane];
  assign capture_index = rx_word_index[2*capture_plane +: 2];
  assign capture_slot  = cell_slot[capture_plane];
  assign capture       = capture_word & cell_open[capture_plane] & ~rx_cell_abort[capture_plane];
  assign capture_last  = capture_index == 2'd3;

  assign fill_valid = capture & capture_last;
  assign fill_slot  = capture_slot;
  assign full_valid = fill_valid;
  assign full_trib  = cell_trib[capture_plane];
  assign full_slot  = capture_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= {capture_slot[0], capture_index};
    wr_row  <= capture_slot[8:1];
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (capture),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= rx_word_data[WORD_W*capture_plane +: WORD_W];
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  // A tag is written three cycles after its commit. The readout scheduler
  // keeps the fourth word of a cell off the bank whose tag macro is then
  // written, because the release reads the tag in step with that word.
  logic              tag_valid [3];
  logic [8:0]        tag_slot  [3];
  logic [TAG_W-1:0]  tag_data  [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= cm_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= a2_slot;
    tag_data[0] <= {a2_seq, a2_fill_time};
    for (int i = 1; i < 3; i++) begin
      tag_slot[i] <= tag_slot[i-1];
      tag_data[i] <= tag_data[i-1];
    end
  end

  logic [1:0]  tag_ce;
  logic [1:0]  tag_we;
  logic [7:0]  tag_addr [2];
  logic [63:0] tag_rdata [2];
  logic [63:0] tag_wdata;
  logic        tag_rd_bank;
  logic        tag_rd_bank_q;

  assign tag_wdata = {{(64-TAG_W){1'b0}}, tag_data[2]};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      tag_we[m]   = tag_valid[2] & (tag_slot[2][0] == 1'(m));
      tag_ce[m]   = tag_we[m] | (tag_rd_valid & (tag_rd_slot[0] == 1'(m)));
      tag_addr[m] = tag_we[m] ? tag_slot[2][8:1] : tag_rd_slot[8:1];
    end
  end

  sram_256x64 u_tag_0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  sram_256x64 u_tag_1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  // Each macro's output is registered before the two are selected
  logic             tag_read_q [2];
  logic [TAG_W-1:0] tag_out_q  [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read_q[0] <= 1'b0;
      tag_read_q[1] <= 1'b0;
    end else begin
      tag_read_q[0] <= tag_ce[0] & ~tag_we[0];
      tag_read_q[1] <= tag_ce[1] & ~tag_we[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_rd_bank   <= tag_rd_slot[0];
    tag_rd_bank_q <= tag_rd_bank;
    if (tag_read_q[0]) begin
      tag_out_q[0] <= tag_rdata[0][TAG_W-1:0];
    end
    if (tag_read_q[1]) begin
      tag_out_q[1] <= tag_rdata[1][TAG_W-1:0];
    end
  end

  assign tag_rd_data = tag_out_q[tag_rd_bank_q];

  // ==========================================================================
  // Banks closed to reads picked in the next cycle
  // ==========================================================================

  // The mask is registered, so it is formed a cycle ahead for the plane
  // whose capture slot follows then. A header in A2 belongs to that plane and
  // may open a cell there and write a tag, so its slot's word 0 and word 3
  // banks are closed whether or not the header is accepted.
  logic [POOL_BANKS-1:0] busy_next;

  always_comb begin
    busy_next = '0;
    if (cell_open[busy_plane]) begin
      busy_next[{cell_slot[busy_plane][0], cell_words[busy_plane]}] = 1'b1;
    end
    if (a2_hdr) begin
      busy_next[{a2_slot[0], 2'd0}] = 1'b1;
      busy_next[{a2_slot[0], 2'd3}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= busy_next;
    end
  end

  // ==========================================================================
  // Flush walk over a repartitioned tributary's old slots
  // ==========================================================================

  // The tributary takes no cell until its old slots are free, so its new
  // partition may overlap its old one

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_left <= '0;
      walk_slot <= '0;
      walk_trib <= '0;
    end else if (flush_valid) begin
      walk_left <= flush_size;
      walk_slot <= flush_base;
      walk_trib <= flush_trib;
    end else if (walk_valid) begin
      walk_left <= walk_left - 9'd1;
      walk_slot <= walk_slot + 9'd1;
    end
  end

  // The walk yields to a release, which uses the same table port timing
  assign walk_busy  = walk_left != 9'd0;
  assign walk_valid = walk_busy & ~rel_valid;

endmodule
