// ----------------------------------------------------------------------------
// pool_write.sv    arrival check, slot table, word capture and tags
// ----------------------------------------------------------------------------

module pool_write
  import sar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [TIME_W-1:0]         time_egr,

  // Receive planes
  input  logic [PLANES-1:0]         rx_hdr_next_valid,
  input  logic [PLANES*TRIB_W-1:0]  rx_hdr_next_trib,
  input  logic [PLANES-1:0]         rx_hdr_valid,
  input  logic [PLANES*BEAT_W-1:0]  rx_hdr_data,
  input  logic [PLANES-1:0]         rx_word_valid,
  input  logic [PLANES*2-1:0]       rx_word_index,
  input  logic [PLANES*WORD_W-1:0]  rx_word_data,
  input  logic [PLANES-1:0]         rx_cell_abort,

  // Row selects of the arrival and abort read ports
  output logic [15:0]               ar_row,
  output logic [7:0]                ar_group,
  output logic [15:0]               ab_row,
  output logic [7:0]                ab_group,

  // Arrival port, level 2
  input  logic [POOL_SLOT_W-1:0]    ar_part_base,
  input  logic [7:0]                ar_part_size,
  input  logic [POOL_SLOT_W-1:0]    ar_head_slot,
  input  logic [8:0]                ar_advances,
  input  logic [8:0]                ar_seq_base,
  input  logic [8:0]                ar_held_in,
  input  logic [8:0]                ar_held_out,
  input  logic                      ar_enable,
  input  logic                      ar_relock,
  input  logic                      ar_held_void,
  input  logic                      ar_head_void,
  input  logic                      ar_restart,
  input  logic                      ar_aged,

  // Abort port, level 2
  input  logic [8:0]                ab_held_in,
  input  logic [8:0]                ab_held_out,
  input  logic                      ab_held_void,

  // Row writes of the header and the abort
  output logic                      hw_valid,
  output logic [TRIB_W-1:0]         hw_trib,
  output logic                      hw_seq_we,
  output logic [8:0]                hw_seq_base,
  output logic                      hw_held_we,
  output logic [8:0]                hw_held_in,
  output logic                      hw_clear,
  output logic                      hw_restart,
  output logic                      bw_valid,
  output logic [TRIB_W-1:0]         bw_trib,
  output logic [8:0]                bw_held_in,
  output logic                      bw_restart,

  // Operation in A2, for the loss sweep and the row selects of reorder
  output logic                      a2_hdr_valid,
  output logic [TRIB_W-1:0]         a2_hdr_trib,
  output logic                      a2_abort_valid,
  output logic [TRIB_W-1:0]         a2_abort_trib,
  output logic                      a2_abort_write,

  // Word 3 captured, for the ready flags
  output logic                      fl_valid,
  output logic [TRIB_W-1:0]         fl_trib,
  output logic                      fl_head,
  output logic                      fl_next,

  // Head write-back and history registers of reorder
  input  logic                      hd_wb_valid,
  input  logic [TRIB_W-1:0]         hd_wb_trib,
  input  logic [POOL_SLOT_W-1:0]    hd_wb_slot,
  input  logic [8:0]                hd_wb_advances,
  input  logic                      hd_wb_release,
  input  logic [8:0]                hd_wb_held_out,
  input  logic                      hd_hi_valid,
  input  logic [TRIB_W-1:0]         hd_hi_trib,
  input  logic [POOL_SLOT_W-1:0]    hd_hi_slot,
  input  logic [8:0]                hd_hi_advances,
  input  logic                      hd_hi_release,
  input  logic [8:0]                hd_hi_held_out,

  // Skip decided in the cycle before
  input  logic                      sk_valid,
  input  logic [TRIB_W-1:0]         sk_trib,

  // Fourth word of a real cell issued in this cycle
  input  logic                      is_valid,
  input  logic [TRIB_W-1:0]         is_trib,

  // Loss sweep visit deciding in this cycle (L4)
  input  logic                      sv_valid,
  input  logic [TRIB_W-1:0]         sv_trib,

  // Loss sweep write-back and history registers
  input  logic                      sw_wb_valid,
  input  logic [TRIB_W-1:0]         sw_wb_trib,
  input  logic                      sw_wb_aged,
  input  logic                      sw_hi_valid,
  input  logic                      sw_hi_aged,

  // Flush of a tributary's old partition
  input  logic                      flush_valid,
  input  logic [TRIB_W-1:0]         flush_trib,
  input  logic [TRIB_W-1:0]         flush_trib_next,
  input  logic [POOL_SLOT_W-1:0]    flush_base,
  input  logic [8:0]                flush_size,
  output logic                      walk_busy,
  output logic [TRIB_W-1:0]         walk_trib,

  // Slot free of a release, write-back and history
  input  logic                      rf_valid,
  input  logic [POOL_SLOT_W-1:0]    rf_slot,
  input  logic                      rf_hi_valid,
  input  logic [POOL_SLOT_W-1:0]    rf_hi_slot,

  // Slot lookups of the loss sweep and of the slot after a new head
  input  logic [POOL_SLOT_W-1:0]    ls_slot,
  output logic                      ls_empty,
  input  logic [POOL_SLOT_W-1:0]    nh_slot,
  output logic                      nh_full,

  // Tag read of a released cell, data two cycles later
  input  logic                      tag_rd_valid,
  input  logic [POOL_SLOT_W-1:0]    tag_rd_slot,
  output logic [SEQ_W+TIME_W-1:0]   tag_rd_data,

  // Pool write, shown one cycle after the capture
  output logic                      wr_valid,
  output logic [2:0]                wr_bank,
  output logic [POOL_ROW_W-1:0]     wr_row,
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

  localparam int SLOTS  = POOL_CELLS;
  localparam int GROUPS = SLOTS / 16;
  localparam int TAG_W  = SEQ_W + TIME_W;

  // One-hot of a slot number from two predecoded halves
  function automatic logic [SLOTS-1:0] decode_slot(input logic [POOL_SLOT_W-1:0] slot);
    logic [GROUPS-1:0] high;
    logic [15:0]       low;
    logic [SLOTS-1:0]  hot;
    high = GROUPS'(1) << slot[POOL_SLOT_W-1:4];
    low  = 16'(1) << slot[3:0];
    for (int g = 0; g < GROUPS; g++) begin
      hot[16*g +: 16] = low & {16{high[g]}};
    end
    return hot;
  endfunction

  // ==========================================================================
  // Plane slots
  // ==========================================================================

  // Plane p has stage A1 when phase == p and its capture slot when
  // phase == p + 3, so word 0 is taken three cycles after A1
  logic [1:0] phase;
  logic [1:0] select_plane;
  logic [1:0] header_plane;
  logic [1:0] op_plane;
  logic [1:0] capture_plane;
  logic [1:0] busy_plane;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign select_plane  = phase + 2'd2;
  assign header_plane  = phase + 2'd1;
  assign op_plane      = phase;
  assign capture_plane = phase + 2'd1;
  assign busy_plane    = phase + 2'd3;

  // ==========================================================================
  // Plane state
  // ==========================================================================

  logic [PLANES-1:0]      hdr_pending;
  logic [PLANES-1:0]      abort_pending;
  logic [PLANES-1:0]      word_pending;
  logic [PLANES-1:0]      cell_open;
  logic [POOL_SLOT_W-1:0] cell_slot     [PLANES];
  logic [TRIB_W-1:0]      cell_trib     [PLANES];
  logic [1:0]             cell_words    [PLANES];
  logic [7:0]             cell_distance [PLANES];
  logic [2:0]             abort_count   [PLANES];

  // ==========================================================================
  // Stage AS: row selects
  // ==========================================================================

  // A header beat in the port flop now is in the deserializer register next
  // cycle and pending at A1. Otherwise the deserializer register holds the
  // newest header of the plane, pending or not.
  logic [TRIB_W-1:0] select_trib;
  logic [TRIB_W-1:0] select_abort_trib;

  assign select_trib = rx_hdr_next_valid[select_plane]
                     ? rx_hdr_next_trib[TRIB_W*select_plane +: TRIB_W]
                     : rx_hdr_data[BEAT_W*select_plane + HDR_TRIB_LSB +: TRIB_W];
  assign select_abort_trib = cell_trib[select_plane];

  always_ff @(posedge clk) begin
    ar_row   <= 16'(1) << select_trib[3:0];
    ar_group <= 8'(1) << select_trib[6:4];
    ab_row   <= 16'(1) << select_abort_trib[3:0];
    ab_group <= 8'(1) << select_abort_trib[6:4];
  end

  // ==========================================================================
  // Stage AR: header beside the datapath
  // ==========================================================================

  // The destination slice field is not checked here, the fabric has routed the cell
  // verilator lint_off UNUSEDSIGNAL
  logic [BEAT_W-1:0] a1_header;
  // verilator lint_on UNUSEDSIGNAL

  // A fourth word issued now is released in the next cycle, which is the
  // operation's A1, so the compare is made here and A1 starts from a flop
  logic              release_now;
  logic              release_abort;
  logic [TRIB_W-1:0] header_trib;
  logic [SEQ_W-1:0]  header_seq;

  assign header_trib = rx_hdr_data[BEAT_W*header_plane + HDR_TRIB_LSB +: TRIB_W];
  assign header_seq  = rx_hdr_data[BEAT_W*header_plane + HDR_SEQ_LSB +: SEQ_W];

  always_ff @(posedge clk) begin
    a1_header     <= rx_hdr_data[BEAT_W*header_plane +: BEAT_W];
    release_now   <= is_valid & (is_trib == header_trib);
    release_abort <= is_valid & (is_trib == cell_trib[header_plane]);
  end

  // ==========================================================================
  // Write-back and history registers
  // ==========================================================================

  typedef struct packed {
    logic              valid;
    logic [TRIB_W-1:0] trib;
    logic              seq_we;
    logic [8:0]        seq_base;
    logic              held_we;
    logic [8:0]        held_in;
    logic              clear;
    logic              restart;
  } header_write_t;

  typedef struct packed {
    logic              valid;
    logic [TRIB_W-1:0] trib;
    logic [8:0]        held_in;
    logic              restart;
  } abort_write_t;

  typedef struct packed {
    logic                   valid;
    logic [POOL_SLOT_W-1:0] slot;
  } slot_write_t;

  header_write_t hdr_wb;
  abort_write_t  abt_wb;
  slot_write_t   res_wb;
  // The restart strobes of the history registers are not forwarded, and
  // the header history's seq_base is read through hi_distance
  // verilator lint_off UNUSEDSIGNAL
  header_write_t hdr_hi;
  abort_write_t  abt_hi;
  // verilator lint_on UNUSEDSIGNAL
  slot_write_t   free_wb;
  slot_write_t   free_hi;
  slot_write_t   fill_wb;
  slot_write_t   fill_hi;
  slot_write_t   walk_wb;
  slot_write_t   walk_hi;

  assign hw_valid    = hdr_wb.valid;
  assign hw_trib     = hdr_wb.trib;
  assign hw_seq_we   = hdr_wb.seq_we;
  assign hw_seq_base = hdr_wb.seq_base;
  assign hw_held_we  = hdr_wb.held_we;
  assign hw_held_in  = hdr_wb.held_in;
  assign hw_clear    = hdr_wb.clear;
  assign hw_restart  = hdr_wb.restart;
  assign bw_valid    = abt_wb.valid;
  assign bw_trib     = abt_wb.trib;
  assign bw_held_in  = abt_wb.held_in;
  assign bw_restart  = abt_wb.restart;

  // A history register in A1 holds what its write-back register holds in
  // AR, so its tributary compare is made in AR
  logic hi_hdr_same;
  logic hi_abt_same;
  logic hi_hd_same;
  logic hi_sw_same;

  always_ff @(posedge clk) begin
    hi_hdr_same <= hdr_wb.trib == header_trib;
    hi_abt_same <= abt_wb.trib == header_trib;
    hi_hd_same  <= hd_wb_trib == header_trib;
    hi_sw_same  <= sw_wb_trib == header_trib;
  end

  // ==========================================================================
  // Stage A1: merge, expected sequence, distances and candidate slots
  // ==========================================================================

  logic              op_hdr;
  logic              op_abort;
  logic [TRIB_W-1:0] a1_trib;
  logic [SEQ_W-1:0]  a1_seq;
  logic [44:0]       a1_time;
  logic [TIME_W-1:0] a1_fill_time;
  logic [TRIB_W-1:0] a1_abort_trib;

  assign op_hdr        = hdr_pending[op_plane] & ~rx_hdr_valid[op_plane] & ~rx_cell_abort[op_plane];
  assign op_abort      = abort_pending[op_plane] & cell_open[op_plane];
  assign a1_trib       = a1_header[HDR_TRIB_LSB +: TRIB_W];
  assign a1_seq        = a1_header[HDR_SEQ_LSB +: SEQ_W];
  assign a1_time       = a1_header[HDR_TIME_W-1:0];
  assign a1_abort_trib = cell_trib[op_plane];

  // Fill time bits 47:45 come from the local time base
  always_comb begin
    if (a1_time <= time_egr[44:0]) begin
      a1_fill_time = {time_egr[47:45], a1_time};
    end else begin
      a1_fill_time = {time_egr[47:45] - 3'd1, a1_time};
    end
  end

  typedef struct packed {
    logic late;
    logic window;
    logic ahead;
    logic far_late;
  } class_t;

  // (distance - base) mod 512 < bound - base, for bound - base from -254 to
  // 256. The difference is not formed: the distance, plus 512 where the
  // difference wraps, is compared with the bound, which is summed apart.
  function automatic logic below(input logic [8:0] distance, input logic [8:0] base,
                                 input logic signed [10:0] bound);
    return $signed({1'b0, distance < base, distance}) < bound;
  endfunction

  function automatic class_t classify(input logic [8:0] distance, input logic [8:0] size);
    class_t result;
    result.late     = distance[8];
    result.window   = {1'b0, distance} >= {1'b0, size};
    result.ahead    = result.window & ~result.late;
    result.far_late = result.late & ({1'b0, distance} < (10'd512 - {1'b0, size}));
    return result;
  endfunction

  // Operation now in A2, with the registers that A1 prepares for it
  logic [SEQ_W-1:0]       a2_seq_q;
  logic [TIME_W-1:0]      a2_fill_time;
  logic [1:0]             a2_plane;
  logic [POOL_SLOT_W-1:0] a2_abort_slot;
  logic                   a2_enable;
  logic                   a2_relock_flag;
  logic                   a2_aged;
  logic                   a2_busy;
  logic                   a2_empty;
  logic                   a2_prev_hdr;
  logic                   a2_release;
  logic                   a2_issue;
  logic                   a2_flush_seen;
  logic                   a2_flush_abort;
  logic                   a2_flush_next;
  logic                   a2_flush_abort_next;
  logic                   a2_visit_same;
  class_t                 a2_class_normal;
  class_t                 a2_class_advanced;
  class_t                 a2_class_relocked;
  logic [8:0]             a2_dist_normal;
  logic [8:0]             a2_dist_relocked;
  logic [POOL_SLOT_W-1:0] a2_cand_head;
  logic [POOL_SLOT_W-1:0] a2_cand_next;
  logic [POOL_SLOT_W-1:0] a2_freed_head;
  logic [POOL_SLOT_W-1:0] a2_cand_normal;
  logic [POOL_SLOT_W-1:0] a2_cand_relocked;
  logic [8:0]             a2_seq_relock;
  logic [8:0]             a2_held_in;
  logic [8:0]             a2_held_relock;
  logic [8:0]             a2_ab_held_in;
  logic [8:0]             a2_ab_held_out;
  logic                   a2_ab_held_void;

  logic                   a2_hdr;
  logic                   a2_abort;
  logic [TRIB_W-1:0]      a2_trib;
  logic [TRIB_W-1:0]      a2_utrib;
  logic                   a2_abort_live;

  // The header write-back register holds in A1 what A2 holds in AR, so its
  // tributary compare and the distances from its seq_base, the history
  // register's and s_prev are formed in AR. The write-back register's
  // distance is loaded with it, after the skip.
  logic       wb_hdr_same;
  logic [8:0] hi_distance;
  logic [8:0] wb_distance;
  logic [8:0] dist_relocked;

  always_ff @(posedge clk) begin
    wb_hdr_same   <= a2_trib == header_trib;
    hi_distance   <= header_seq - hdr_wb.seq_base;
    dist_relocked <= header_seq - a1_seq;
  end

  // Merge of the arrival row: header and abort writes of c - 1 and c - 2,
  // the younger first and each field from a register that enables it
  logic [8:0]             held_in_m;
  logic                   held_void_m;
  logic                   relock_m;
  logic                   hd_hi_hit;
  logic                   hd_wb_hit;
  logic [8:0]             advances_m;
  logic [8:0]             held_out_m;
  logic                   aged_m;
  logic                   restart_m;
  logic                   busy_m;

  assign hd_hi_hit = hd_hi_valid & hi_hd_same;
  assign hd_wb_hit = hd_wb_valid & (hd_wb_trib == a1_trib);

  always_comb begin
    held_in_m = ar_held_in;
    if (abt_hi.valid && hi_abt_same) begin
      held_in_m = abt_hi.held_in;
    end
    if (hdr_hi.valid && hdr_hi.held_we && hi_hdr_same) begin
      held_in_m = hdr_hi.held_in;
    end
    if (abt_wb.valid && abt_wb.trib == a1_trib) begin
      held_in_m = abt_wb.held_in;
    end
    if (hdr_wb.valid && hdr_wb.held_we && wb_hdr_same) begin
      held_in_m = hdr_wb.held_in;
    end

    held_void_m = ar_held_void
                & ~(hdr_hi.valid & hdr_hi.clear & hi_hdr_same)
                & ~(hdr_wb.valid & hdr_wb.clear & wb_hdr_same);
    relock_m    = ar_relock
                & ~(hdr_hi.valid & hdr_hi.clear & hi_hdr_same)
                & ~(hdr_wb.valid & hdr_wb.clear & wb_hdr_same);

    advances_m = ar_advances;
    held_out_m = ar_held_out;
    if (hd_hi_hit) begin
      advances_m = hd_hi_advances;
      if (hd_hi_release) begin
        held_out_m = hd_hi_held_out;
      end
    end
    if (hd_wb_hit) begin
      advances_m = hd_wb_advances;
      if (hd_wb_release) begin
        held_out_m = hd_wb_held_out;
      end
    end

    aged_m    = ar_aged;
    restart_m = ar_restart;
    if (sw_hi_valid && hi_sw_same) begin
      aged_m    = sw_hi_aged;
      restart_m = 1'b0;
    end
    if (sw_wb_valid && sw_wb_trib == a1_trib) begin
      aged_m    = sw_wb_aged;
      restart_m = 1'b0;
    end

    busy_m = (hdr_hi.valid & hdr_hi.clear & hi_hdr_same)
           | (hdr_wb.valid & hdr_wb.clear & wb_hdr_same)
           | (abt_hi.valid & hi_abt_same)
           | (abt_wb.valid & (abt_wb.trib == a1_trib))
           | hd_hi_hit
           | hd_wb_hit;
  end

  // The abort port's row of u, merged the same way
  logic [8:0] ab_held_in_m;
  logic [8:0] ab_held_out_m;
  logic       ab_held_void_m;

  always_comb begin
    ab_held_in_m = ab_held_in;
    if (abt_hi.valid && abt_hi.trib == a1_abort_trib) begin
      ab_held_in_m = abt_hi.held_in;
    end
    if (hdr_hi.valid && hdr_hi.held_we && hdr_hi.trib == a1_abort_trib) begin
      ab_held_in_m = hdr_hi.held_in;
    end
    if (abt_wb.valid && abt_wb.trib == a1_abort_trib) begin
      ab_held_in_m = abt_wb.held_in;
    end
    if (hdr_wb.valid && hdr_wb.held_we && hdr_wb.trib == a1_abort_trib) begin
      ab_held_in_m = hdr_wb.held_in;
    end

    ab_held_out_m = ab_held_out;
    if (hd_hi_valid && hd_hi_release && hd_hi_trib == a1_abort_trib) begin
      ab_held_out_m = hd_hi_held_out;
    end
    if (hd_wb_valid && hd_wb_release && hd_wb_trib == a1_abort_trib) begin
      ab_held_out_m = hd_wb_held_out;
    end
    if (release_abort) begin
      ab_held_out_m = ab_held_out_m + 9'd1;
    end

    ab_held_void_m = ab_held_void
                   & ~(hdr_hi.valid & hdr_hi.clear & (hdr_hi.trib == a1_abort_trib))
                   & ~(hdr_wb.valid & hdr_wb.clear & (hdr_wb.trib == a1_abort_trib));
  end

  // Decisions of this cycle: the release of t, and the operation in A2
  // compared on its tributaries
  logic                   prev_hdr_t;
  logic                   prev_abort_t;
  logic                   own_abort_t;
  logic [8:0]             held_out_a1;
  logic [8:0]             held_diff;
  logic [1:0]             held_taken;
  logic [8:0]             part_size_full;
  logic [7:0]             last_low;
  logic [POOL_SLOT_W-1:0] head_m;
  logic [POOL_SLOT_W-1:0] head_next;
  logic [8:0]             dist_normal;
  logic [8:0]             dist_advanced;

  assign prev_hdr_t     = a2_hdr & (a2_trib == a1_trib);
  assign prev_abort_t   = a2_abort_live & (a2_utrib == a1_trib);
  assign own_abort_t    = op_abort & (a1_abort_trib == a1_trib);
  assign held_out_a1    = held_out_m + 9'(release_now);
  assign held_diff      = held_in_m - held_out_m;
  assign held_taken     = 2'(release_now) + 2'(prev_abort_t) + 2'(own_abort_t);
  assign part_size_full = {1'b0, ar_part_size} + 9'd1;

  // The head comes from the table, the history register or the write-back
  // register. Candidate slots are formed for all three and selected last,
  // so the tributary compares run beside the arithmetic. A candidate is
  // head + d, less the size unless d is below the room (size - offset).
  // For d = s - e the sums take head - advances and the compare takes
  // advances + room, both formed beside seq_distance, which then meets one
  // adder and one compare.
  logic [8:0]             seq_distance;
  logic [1:0]             source;
  logic [POOL_SLOT_W-1:0] source_head     [3];
  logic [8:0]             source_advances [3];
  logic [7:0]             source_offset   [3];
  logic signed [10:0]     source_room     [3];
  logic signed [10:0]     source_bound    [3];
  logic [POOL_SLOT_W-1:0] source_near     [3];
  logic [POOL_SLOT_W-1:0] source_far      [3];
  logic [POOL_SLOT_W-1:0] source_slot     [3];
  logic [POOL_SLOT_W-1:0] source_relocked [3];

  always_comb begin
    seq_distance = a1_seq - ar_seq_base;
    if (hdr_hi.valid && hdr_hi.seq_we && hi_hdr_same) begin
      seq_distance = hi_distance;
    end
    if (hdr_wb.valid && hdr_wb.seq_we && wb_hdr_same) begin
      seq_distance = wb_distance;
    end
  end

  assign source_head[0]     = ar_head_void ? ar_part_base : ar_head_slot;
  assign source_head[1]     = hd_hi_slot;
  assign source_head[2]     = hd_wb_slot;
  assign source_advances[0] = ar_advances;
  assign source_advances[1] = hd_hi_advances;
  assign source_advances[2] = hd_wb_advances;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      source_offset[i]   = 8'(source_head[i] - ar_part_base);
      source_room[i]     = $signed(11'(part_size_full) - 11'(source_offset[i]));
      source_bound[i]    = $signed(11'(source_advances[i]) + 11'(part_size_full) - 11'(source_offset[i]));
      source_near[i]     = source_head[i] - source_advances[i];
      source_far[i]      = source_head[i] - source_advances[i] - part_size_full;

      source_slot[i]     = below(seq_distance, source_advances[i], source_bound[i])
                         ? seq_distance + source_near[i] : seq_distance + source_far[i];
      source_relocked[i] = below(dist_relocked, 9'd0, source_room[i])
                         ? source_head[i] + dist_relocked : source_head[i] - part_size_full + dist_relocked;
    end
  end

  assign source = hd_wb_hit ? 2'd2 : (hd_hi_hit ? 2'd1 : 2'd0);
  assign head_m = source_head[source];

  // The classes take the merged advances, which are known before seq_distance
  assign dist_normal   = seq_distance - advances_m;
  assign dist_advanced = seq_distance + ~advances_m;

  // The slot after the head, from its low byte against the partition's last
  assign last_low  = 8'(ar_part_base) + ar_part_size;
  assign head_next = (head_m[7:0] == last_low) ? ar_part_base : head_m + 1'b1;


  // Flushes of the last two cycles, for the drop of outcome 1
  logic              flush_q1;
  logic              flush_q2;
  logic [TRIB_W-1:0] flush_trib_q1;
  logic [TRIB_W-1:0] flush_trib_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q1 <= 1'b0;
      flush_q2 <= 1'b0;
    end else begin
      flush_q1 <= flush_valid;
      flush_q2 <= flush_q1;
    end
  end

  always_ff @(posedge clk) begin
    flush_trib_q1 <= flush_trib;
    flush_trib_q2 <= flush_trib_q1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_hdr   <= 1'b0;
      a2_abort <= 1'b0;
    end else begin
      a2_hdr   <= op_hdr;
      a2_abort <= op_abort;
    end
  end

  always_ff @(posedge clk) begin
    a2_trib             <= a1_trib;
    a2_seq_q            <= a1_seq;
    a2_fill_time        <= a1_fill_time;
    a2_plane            <= op_plane;
    a2_utrib            <= a1_abort_trib;
    a2_abort_slot       <= cell_slot[op_plane];
    a2_enable           <= ar_enable;
    a2_relock_flag      <= relock_m;
    a2_aged             <= aged_m & ~restart_m;
    a2_busy             <= busy_m | release_now
                         | (a2_abort & (a2_utrib == a1_trib));
    a2_empty            <= held_void_m ? ~(prev_abort_t | own_abort_t) : held_diff == 9'(held_taken);
    a2_prev_hdr         <= prev_hdr_t;
    a2_release          <= release_now;
    a2_issue            <= is_valid & (is_trib == a1_trib);
    a2_flush_seen       <= (flush_valid & (flush_trib == a1_trib))
                         | (flush_q1 & (flush_trib_q1 == a1_trib))
                         | (flush_q2 & (flush_trib_q2 == a1_trib));
    a2_flush_abort      <= flush_valid & (flush_trib == a1_abort_trib);
    a2_flush_next       <= flush_trib_next == a1_trib;
    a2_flush_abort_next <= flush_trib_next == a1_abort_trib;
    a2_visit_same       <= sv_valid & (sv_trib == a1_trib);
    a2_class_normal     <= classify(dist_normal, part_size_full);
    a2_class_advanced   <= classify(dist_advanced, part_size_full);
    a2_class_relocked   <= classify(dist_relocked, part_size_full);
    a2_dist_normal      <= dist_normal;
    a2_dist_relocked    <= dist_relocked;
    a2_cand_head        <= release_now ? head_next : head_m;
    a2_cand_next        <= head_next;
    a2_freed_head       <= head_m;
    a2_cand_normal      <= source_slot[source];
    a2_cand_relocked    <= source_relocked[source];
    a2_seq_relock       <= a1_seq - advances_m - 9'(release_now);
    a2_held_in          <= held_in_m;
    a2_held_relock      <= held_out_a1 + 9'd1;
    a2_ab_held_in       <= ab_held_in_m;
    a2_ab_held_out      <= ab_held_out_m;
    a2_ab_held_void     <= ab_held_void_m;
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [SLOTS-1:0] slot_reserved;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] reserve_hot;
  logic [SLOTS-1:0] clear_hot;
  logic [SLOTS-1:0] fill_hot;

  assign reserve_hot = decode_slot(res_wb.slot) & {SLOTS{res_wb.valid}};
  assign fill_hot    = decode_slot(fill_wb.slot) & {SLOTS{fill_wb.valid}};
  assign clear_hot   = (decode_slot(free_wb.slot) & {SLOTS{free_wb.valid}})
                     | (decode_slot(rf_slot) & {SLOTS{rf_valid}})
                     | (decode_slot(walk_wb.slot) & {SLOTS{walk_wb.valid}});

  // An abort and the reservation of its own operation may name one slot,
  // which then stays reserved
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_reserved <= '0;
      slot_full     <= '0;
    end else begin
      slot_reserved <= reserve_hot | (slot_reserved & ~clear_hot & ~fill_hot);
      slot_full     <= fill_hot | (slot_full & ~clear_hot);
    end
  end

  assign slot_taken = slot_reserved | slot_full;

  // ==========================================================================
  // Stage A2: decide
  // ==========================================================================

  // Slot changes decided in the cycle before, still in their write-back
  // registers, and the operation's own abort, applied first
  function automatic logic slot_view(input logic table_taken, input logic [POOL_SLOT_W-1:0] slot,
                                     input slot_write_t reserve, input slot_write_t fill,
                                     input slot_write_t free, input slot_write_t walk,
                                     input logic release_free, input logic [POOL_SLOT_W-1:0] release_slot,
                                     input logic own_abort, input logic [POOL_SLOT_W-1:0] own_slot);
    logic taken;
    logic freed;
    taken = (reserve.valid & (reserve.slot == slot)) | (fill.valid & (fill.slot == slot));
    freed = (free.valid & (free.slot == slot)) | (walk.valid & (walk.slot == slot))
          | (release_free & (release_slot == slot)) | (own_abort & (own_slot == slot));
    return taken | (table_taken & ~freed);
  endfunction

  // The table rows stand far from this datapath, so each input from
  // reorder enters the decision late, as one bit, with its compares made in
  // A1. Both outcomes of a skip of t decided a cycle before are formed and
  // sk_valid selects one last. Only t's own release can free a slot of t's
  // partition, so the release free is taken from A1's head.
  logic                   skip_now;
  logic                   abort_kept;
  logic                   prev_added;
  logic                   prev_relocked;
  logic                   own_abort;
  logic                   own_abort_same;
  logic                   dropped;
  logic                   empty;
  logic                   aged_now;
  logic                   idle;
  logic [POOL_SLOT_W-1:0] distance_slot;
  logic                   distance_taken;
  logic [POOL_SLOT_W-1:0] relock_slot  [2];
  logic                   relock_taken [2];
  // A distance of 256 or more is late or out of window
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]             a2_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic [POOL_SLOT_W-1:0] reserve_slot;
  logic                   relock_case;
  logic                   accept;
  logic                   relock_ok;
  logic                   drop_disabled;
  logic                   drop_late;
  logic                   drop_window;
  logic                   drop_dup;

  // The operation in A2 a cycle ago has its writes in the write-back registers
  assign skip_now       = sk_valid & a2_visit_same;
  assign prev_added     = a2_prev_hdr & hdr_wb.valid & hdr_wb.clear;
  assign prev_relocked  = a2_prev_hdr & hdr_wb.valid & hdr_wb.seq_we;
  assign abort_kept     = a2_abort & ~a2_flush_abort;
  assign own_abort      = abort_kept & ~(flush_valid & a2_flush_abort_next);
  assign own_abort_same = own_abort & a2_hdr & (a2_utrib == a2_trib);
  assign a2_abort_live  = own_abort;

  assign aged_now = a2_visit_same ? sw_wb_aged : a2_aged;
  // Only accepted and re-locked headers end idleness, and one from the
  // operation ahead in A2 counts through prev_added, in empty
  assign idle     = aged_now & ~a2_busy;
  assign empty    = a2_empty & ~prev_added;
  assign dropped  = ~a2_enable | a2_flush_seen | (flush_valid & a2_flush_next)
                  | (walk_busy & (walk_trib == a2_trib));

  // Both candidates are read in one level from registers. After a re-lock
  // of the tributary in the previous cycle, or with a skip decided in it,
  // the tributary held no other cell, so its slots read empty in the table
  // and only the forwards can find the candidate taken. The abort's slot is
  // freed even when a flush of u in A2 drops the abort, because that flush
  // drops the header too (u = t) or leaves the slot outside t's partition.
  assign relock_slot[0] = a2_cand_head;
  assign relock_slot[1] = a2_cand_next;
  assign distance_slot  = prev_relocked ? a2_cand_relocked : a2_cand_normal;
  assign distance_taken = slot_view(slot_taken[a2_cand_normal] & ~prev_relocked, distance_slot, res_wb,
                                    fill_wb, free_wb, walk_wb, a2_release, a2_freed_head, abort_kept,
                                    a2_abort_slot);

  for (genvar k = 0; k < 2; k++) begin : g_outcome
    class_t                 cls;
    logic [8:0]             distance;
    logic                   relock_sure;
    logic                   relock_late;
    logic                   relock;
    logic                   relock_pick;
    logic [POOL_SLOT_W-1:0] slot;
    logic                   dup;
    logic                   late_drop;
    logic                   window_drop;
    logic                   dup_drop;
    logic                   relocked;
    logic                   accepted;

    always_comb begin
      if (prev_relocked) begin
        cls      = a2_class_relocked;
        distance = a2_dist_relocked;
      end else if (a2_release || k == 1) begin
        cls      = a2_class_advanced;
        distance = a2_dist_normal - 9'd1;
      end else begin
        cls      = a2_class_normal;
        distance = a2_dist_normal;
      end
    end

    // A late cell re-locks only after the tributary has been idle for the
    // loss timeout, so a straggler never moves the expected sequence back.
    // Otherwise it is dropped and reserves nothing, so the slot follows the
    // re-lock case and idleness gates only the outcome.
    assign relock_sure     = empty & ((a2_relock_flag & ~prev_added) | cls.ahead);
    assign relock_late     = empty & cls.far_late;
    assign relock          = relock_sure | (relock_late & idle & (k == 0));
    assign relock_taken[k] = slot_view(slot_taken[a2_cand_head], relock_slot[k], res_wb, fill_wb, free_wb,
                                       walk_wb, a2_release, a2_freed_head, abort_kept, a2_abort_slot);

    assign relock_pick = relock_sure | relock_late;
    assign slot        = relock_pick ? relock_slot[k] : distance_slot;
    assign dup         = relock_pick ? relock_taken[k] : distance_taken;
    assign late_drop   = a2_hdr & ~dropped & ~relock & cls.late;
    assign window_drop = a2_hdr & ~dropped & ~relock & ~cls.late & cls.window;
    assign dup_drop    = a2_hdr & ~dropped & (relock | ~(cls.late | cls.window)) & dup;
    assign relocked    = a2_hdr & ~dropped & relock & ~dup;
    assign accepted    = a2_hdr & ~dropped & ~relock & ~cls.late & ~cls.window & ~dup;
  end

  assign reserve_slot  = skip_now ? g_outcome[1].slot : g_outcome[0].slot;
  assign a2_distance   = skip_now ? g_outcome[1].distance : g_outcome[0].distance;
  assign relock_case   = skip_now ? g_outcome[1].relock_pick : g_outcome[0].relock_pick;
  assign drop_disabled = a2_hdr & dropped;
  assign drop_late     = skip_now ? g_outcome[1].late_drop : g_outcome[0].late_drop;
  assign drop_window   = skip_now ? g_outcome[1].window_drop : g_outcome[0].window_drop;
  assign drop_dup      = skip_now ? g_outcome[1].dup_drop : g_outcome[0].dup_drop;
  assign relock_ok     = skip_now ? g_outcome[1].relocked : g_outcome[0].relocked;
  assign accept        = skip_now ? g_outcome[1].accepted : g_outcome[0].accepted;

  // Held counts as they stand after the operation in A2 a cycle ago
  logic [8:0] held_in_now;
  logic [8:0] ab_held_in_now;
  logic [8:0] ab_count_after;
  logic       ab_restart;
  logic       ab_head;

  always_comb begin
    held_in_now = a2_held_in;
    if (abt_wb.valid && abt_wb.trib == a2_trib) begin
      held_in_now = abt_wb.held_in;
    end
    if (hdr_wb.valid && hdr_wb.held_we && hdr_wb.trib == a2_trib) begin
      held_in_now = hdr_wb.held_in;
    end

    ab_held_in_now = a2_ab_held_in;
    if (abt_wb.valid && abt_wb.trib == a2_utrib) begin
      ab_held_in_now = abt_wb.held_in;
    end
    if (hdr_wb.valid && hdr_wb.held_we && hdr_wb.trib == a2_utrib) begin
      ab_held_in_now = hdr_wb.held_in;
    end
  end

  // Both held counts that a decision can leave are summed ahead of it
  logic [8:0] held_in_kept;
  logic [8:0] held_in_added;

  assign held_in_kept  = held_in_now - 9'(own_abort_same);
  assign held_in_added = held_in_now + {8'd0, ~own_abort_same};

  assign ab_count_after = a2_ab_held_void ? 9'd0 : ab_held_in_now - 9'd1 - a2_ab_held_out;
  assign ab_head        = cell_distance[a2_plane] == 8'd0;
  assign ab_restart     = ab_count_after == 9'd0 | ab_head;

  // Row writes, slot writes and counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_wb.valid <= 1'b0;
      abt_wb.valid <= 1'b0;
      res_wb.valid <= 1'b0;
      free_wb.valid <= 1'b0;
      hdr_hi.valid <= 1'b0;
      abt_hi.valid <= 1'b0;
      free_hi.valid <= 1'b0;
    end else begin
      hdr_wb.valid  <= a2_hdr;
      abt_wb.valid  <= a2_abort_write;
      res_wb.valid  <= accept | relock_ok;
      free_wb.valid <= own_abort;
      hdr_hi.valid  <= hdr_wb.valid;
      abt_hi.valid  <= abt_wb.valid;
      free_hi.valid <= free_wb.valid;
    end
  end

  always_ff @(posedge clk) begin
    hdr_wb.trib     <= a2_trib;
    hdr_wb.seq_we   <= relock_ok;
    hdr_wb.seq_base <= skip_now ? a2_seq_relock - 9'd1 : a2_seq_relock;
    wb_distance     <= header_seq - a2_seq_relock + 9'(skip_now);
    hdr_wb.held_we  <= accept | relock_ok | own_abort_same;
    if (relock_ok) begin
      hdr_wb.held_in <= a2_held_relock;
    end else if (accept) begin
      hdr_wb.held_in <= held_in_added;
    end else begin
      hdr_wb.held_in <= held_in_kept;
    end
    hdr_wb.clear    <= accept | relock_ok;
    hdr_wb.restart  <= ((accept | relock_ok) & empty) | (own_abort_same & ab_restart);
    abt_wb.trib     <= a2_utrib;
    abt_wb.held_in  <= ab_held_in_now - 9'd1;
    abt_wb.restart  <= ab_restart;
    res_wb.slot     <= reserve_slot;
    free_wb.slot    <= a2_abort_slot;
    hdr_hi.trib     <= hdr_wb.trib;
    hdr_hi.seq_we   <= hdr_wb.seq_we;
    hdr_hi.seq_base <= hdr_wb.seq_base;
    hdr_hi.held_we  <= hdr_wb.held_we;
    hdr_hi.held_in  <= hdr_wb.held_in;
    hdr_hi.clear    <= hdr_wb.clear;
    hdr_hi.restart  <= hdr_wb.restart;
    abt_hi.trib     <= abt_wb.trib;
    abt_hi.held_in  <= abt_wb.held_in;
    abt_hi.restart  <= abt_wb.restart;
    free_hi.slot    <= free_wb.slot;
  end

  assign a2_hdr_valid   = a2_hdr;
  assign a2_hdr_trib    = a2_trib;
  assign a2_abort_valid = a2_abort;
  assign a2_abort_trib  = a2_utrib;
  assign a2_abort_write = own_abort & ~own_abort_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_late     <= 1'b0;
      cnt_dup      <= 1'b0;
      cnt_window   <= 1'b0;
      cnt_relock   <= 1'b0;
      cnt_egr_drop <= 1'b0;
    end else begin
      cnt_late     <= drop_late;
      cnt_dup      <= drop_dup;
      cnt_window   <= drop_window;
      cnt_relock   <= relock_ok;
      cnt_egr_drop <= drop_disabled;
    end
  end

  // ==========================================================================
  // Plane bookkeeping
  // ==========================================================================

  logic capture;
  logic capture_last;
  logic issued;

  assign issued = a2_issue | (is_valid & (is_trib == a2_trib));

  // Advances of a tributary take one off the distance of its open cells
  logic [PLANES-1:0] cell_advance;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      cell_advance[p] = (is_valid & (is_trib == cell_trib[p])) | (sk_valid & (sk_trib == cell_trib[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_pending   <= '0;
      abort_pending <= '0;
      word_pending  <= '0;
      cell_open     <= '0;
      for (int p = 0; p < PLANES; p++) begin
        cell_slot[p]     <= '0;
        cell_trib[p]     <= '0;
        cell_words[p]    <= '0;
        cell_distance[p] <= '0;
        abort_count[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin

        // An unchecked header is cancelled by an abort, a checked one is
        // settled in the plane's next arrival slot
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
        // stay pending, or the next slot would write it a second time. An
        // abort with a header still unchecked cuts that header's cell, which
        // has no slot, so the pending word is the open cell's last
        if (rx_cell_abort[p] && !hdr_pending[p]) begin
          word_pending[p] <= 1'b0;
        end else if (capture_plane == 2'(p)) begin
          word_pending[p] <= 1'b0;
        end else if (rx_word_valid[p]) begin
          word_pending[p] <= 1'b1;
        end

        if (cell_open[p] && cell_advance[p]) begin
          cell_distance[p] <= cell_distance[p] - 8'd1;
        end

        // A cut cell stays open until the operation that settles its abort,
        // so its distance keeps following the advances and the abort can tell
        // whether the cell had become the head, which decides its restart
        if (op_plane == 2'(p) && op_abort) begin
          cell_open[p] <= 1'b0;
        end

        if (capture && capture_plane == 2'(p)) begin
          cell_words[p] <= cell_words[p] + 2'd1;
          if (capture_last) begin
            cell_open[p] <= 1'b0;
          end
        end

        if (flush_valid && cell_open[p] && cell_trib[p] == flush_trib) begin
          cell_open[p] <= 1'b0;
        end

        // The new cell misses the advances of its own A2 cycle and the one
        // before, which the decision did not see. Its fields load for every
        // header in A2 and only cell_open waits for the slot lookup. The
        // plane's previous cell is closed by then, because its word 3 is
        // captured before the next header's A1 and an abort settled in that
        // A1 closes it.
        if (a2_hdr && a2_plane == 2'(p)) begin
          cell_slot[p]     <= reserve_slot;
          cell_trib[p]     <= a2_trib;
          cell_words[p]    <= 2'd0;
          cell_distance[p] <= relock_case ? 8'd0 : a2_distance[7:0] - {7'd0, issued};
        end

        if ((accept || relock_ok) && a2_plane == 2'(p)) begin
          cell_open[p] <= 1'b1;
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
  // Word capture
  // ==========================================================================

  logic                   capture_word;
  logic [1:0]             capture_index;
  logic [POOL_SLOT_W-1:0] capture_slot;
  logic [TRIB_W-1:0]      capture_trib;
  logic [7:0]             capture_distance;
  logic                   capture_flushed;
  logic                   write_clk;

  assign capture_word     = word_pending[capture_plane] | rx_word_valid[capture_plane];
  assign capture_index    = rx_word_index[2*capture_plane +: 2];
  assign capture_slot     = cell_slot[capture_plane];
  assign capture_trib     = cell_trib[capture_plane];
  assign capture          = capture_word & cell_open[capture_plane]
                          & ~(rx_cell_abort[capture_plane] & ~hdr_pending[capture_plane]);
  assign capture_last     = capture_index == 2'd3;
  assign capture_distance = cell_distance[capture_plane] - 8'(cell_advance[capture_plane]);
  assign capture_flushed  = flush_valid & (flush_trib == capture_trib);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid      <= 1'b0;
      fill_wb.valid <= 1'b0;
      fill_hi.valid <= 1'b0;
      fl_valid      <= 1'b0;
    end else begin
      wr_valid      <= capture;
      fill_wb.valid <= capture & capture_last;
      fill_hi.valid <= fill_wb.valid;
      fl_valid      <= capture & capture_last & ~capture_flushed;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank      <= {capture_slot[0], capture_index};
    wr_row       <= capture_slot[POOL_SLOT_W-1:1];
    fill_wb.slot <= capture_slot;
    fill_hi.slot <= fill_wb.slot;
    fl_trib      <= capture_trib;
    fl_head      <= capture_distance == 8'd0;
    fl_next      <= capture_distance == 8'd1;
  end

  // The gate takes the reset from a copy registered beside it, because the
  // pin lies far from the capture register. The copy opens the gate once
  // more in the cycle after release, when no cell is open, so wr_data then
  // loads a word that wr_valid does not show.
  logic write_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    write_rst <= rst;
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (capture),
    .reset   (write_rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= rx_word_data[WORD_W*capture_plane +: WORD_W];
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  // A tag is written four cycles after its decision. The readout keeps a
  // fourth word off the bank whose tag macro is then written, because the
  // release reads the tag three cycles after its pick.
  logic                   tag_valid [4];
  logic [POOL_SLOT_W-1:0] tag_slot  [4];
  logic [TAG_W-1:0]       tag_data  [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= accept | relock_ok;
      for (int i = 1; i < 4; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= reserve_slot;
    tag_data[0] <= {a2_seq_q, a2_fill_time};
    for (int i = 1; i < 4; i++) begin
      tag_slot[i] <= tag_slot[i-1];
      tag_data[i] <= tag_data[i-1];
    end
  end

  logic [1:0]            tag_ce;
  logic [1:0]            tag_we;
  logic [POOL_ROW_W-1:0] tag_addr  [2];
  logic [63:0]           tag_rdata [2];
  logic [63:0]           tag_wdata;

  assign tag_wdata = {{(64-TAG_W){1'b0}}, tag_data[3]};

  // A tag macro has a row for each pool row, and the kit has no 64-bit
  // macro deeper than 256 rows
  if (POOL_ROWS > 256) begin : g_depth_check
    $error("pool_write: more rows than the 256 of a tag macro");
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      tag_we[m]   = tag_valid[3] & (tag_slot[3][0] == 1'(m));
      tag_ce[m]   = tag_we[m] | (tag_rd_valid & (tag_rd_slot[0] == 1'(m)));
      tag_addr[m] = tag_we[m] ? tag_slot[3][POOL_SLOT_W-1:1] : tag_rd_slot[POOL_SLOT_W-1:1];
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
  logic             tag_rd_bank;
  logic             tag_rd_bank_q;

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
  // Banks closed to the pick of the next cycle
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
      busy_next[{reserve_slot[0], 2'd0}] = 1'b1;
      busy_next[{reserve_slot[0], 2'd3}] = 1'b1;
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

  // One slot a cycle from the cycle after the flush, for exactly the old
  // size. The tributary takes no cell until the walk ends, so its new
  // partition may overlap its old one.
  logic [8:0]             walk_left;
  logic [POOL_SLOT_W-1:0] walk_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_left <= '0;
      walk_slot <= '0;
      walk_trib <= '0;
    end else if (flush_valid) begin
      walk_left <= flush_size;
      walk_slot <= flush_base;
      walk_trib <= flush_trib;
    end else if (walk_busy) begin
      walk_left <= walk_left - 9'd1;
      walk_slot <= walk_slot + 1'b1;
    end
  end

  assign walk_busy = walk_left != 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_wb.valid <= 1'b0;
      walk_hi.valid <= 1'b0;
    end else begin
      walk_wb.valid <= walk_busy & ~flush_valid;
      walk_hi.valid <= walk_wb.valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_wb.slot <= walk_slot;
    walk_hi.slot <= walk_wb.slot;
  end

  // ==========================================================================
  // Loss sweep lookup
  // ==========================================================================

  // Level 1 in L3 reads the selected slot of each group, level 2 in L4 ORs
  // the groups. The sweep withholds its skip for every change after L0.
  logic [GROUPS-1:0] sweep_group;
  logic [15:0]       sweep_row;
  logic [GROUPS-1:0] sweep_level;

  always_ff @(posedge clk) begin
    sweep_group <= GROUPS'(1) << ls_slot[POOL_SLOT_W-1:4];
    sweep_row   <= 16'(1) << ls_slot[3:0];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      sweep_level[g] <= sweep_group[g] & |(slot_taken[16*g +: 16] & sweep_row);
    end
  end

  assign ls_empty = ~|sweep_level;

  // ==========================================================================
  // Lookup of the slot after a new head
  // ==========================================================================

  // Level 2 forwards the slot decisions of N1 - 1 (history registers) and
  // N1 (write-back registers), the younger first
  logic [GROUPS-1:0]      next_group;
  logic [15:0]            next_row;
  logic [GROUPS-1:0]      next_level;
  logic [POOL_SLOT_W-1:0] next_slot_q1;
  logic [POOL_SLOT_W-1:0] next_slot_q2;
  logic                   next_table;

  always_ff @(posedge clk) begin
    next_group   <= GROUPS'(1) << nh_slot[POOL_SLOT_W-1:4];
    next_row     <= 16'(1) << nh_slot[3:0];
    next_slot_q1 <= nh_slot;
    next_slot_q2 <= next_slot_q1;
    for (int g = 0; g < GROUPS; g++) begin
      next_level[g] <= next_group[g] & |(slot_full[16*g +: 16] & next_row);
    end
  end

  assign next_table = |next_level;

  always_comb begin
    nh_full = next_table;
    if ((free_hi.valid && free_hi.slot == next_slot_q2) || (walk_hi.valid && walk_hi.slot == next_slot_q2)
        || (rf_hi_valid && rf_hi_slot == next_slot_q2)) begin
      nh_full = 1'b0;
    end
    if (fill_hi.valid && fill_hi.slot == next_slot_q2) begin
      nh_full = 1'b1;
    end
    if ((free_wb.valid && free_wb.slot == next_slot_q2) || (walk_wb.valid && walk_wb.slot == next_slot_q2)
        || (rf_valid && rf_slot == next_slot_q2)) begin
      nh_full = 1'b0;
    end
    if (fill_wb.valid && fill_wb.slot == next_slot_q2) begin
      nh_full = 1'b1;
    end
  end

`ifndef SYNTHESIS
  // A header in A2 loads its plane's cell fields, so the cell before it on
  // that plane must be closed by then or close in the same cycle
  always @(posedge clk) begin
    if (~rst & a2_hdr & cell_open[a2_plane]
        & ~(op_abort & (op_plane == a2_plane))
        & ~(capture & capture_last & (capture_plane == a2_plane))
        & ~(flush_valid & (cell_trib[a2_plane] == flush_trib))) begin
      $error("pool_write: header in A2 on plane %0d while its cell is still open", a2_plane);
    end
  end
`endif

endmodule
