// ----------------------------------------------------------------------------
// playout.sv    playout calendar, NCOs, PI sweep and readout scheduler
// ----------------------------------------------------------------------------

module playout
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Register bus
  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [15:0]          rb_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          rb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,
  output logic                 rb_err,

  // Time base copy
  input  logic [TIME_W-1:0]    time_egr,

  // Tributary state from reorder
  input  logic [TRIBS-1:0]     head_ready,
  input  logic [TRIBS-1:0]     head_lost,
  input  logic [TRIBS-1:0]     head_par,
  input  logic [TRIBS-1:0]     trib_active,

  // Partition flush: the tributary's cell in progress is cut
  input  logic                 flush_valid,
  input  logic [TRIB_W-1:0]    flush_trib,

  // Banks taken by pool writes two cycles on
  input  logic [POOL_BANKS-1:0] bank_busy,

  // Word issue to reorder
  output logic                 rd_valid,
  output logic [TRIB_W-1:0]    rd_trib,
  output logic [TRIBS-1:0]     rd_hot,
  output logic [1:0]           rd_word,
  output logic                 rd_lost,

  // Loop sweep against the egress context
  output logic                 sweep_valid,
  output logic [TRIB_W-1:0]    sweep_trib,
  input  logic                 sweep_enable,
  input  logic                 sweep_fill_valid,
  input  logic [TIME_W-1:0]    sweep_fill_time,
  input  logic [8:0]           sweep_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]           sweep_size
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int PAGE      = 128;
  localparam int INCR_W    = 20;
  localparam int FRAC_W    = 16;
  localparam int OWED_W    = 5;
  localparam int TARGET_W  = 18;
  localparam int INTEG_W   = 26;
  localparam int ERR_W     = 17;
  localparam int GAIN_W    = 16;
  localparam int DRAIN     = 4;
  localparam int URGENT    = 8;

  // One-hot select from two predecoded halves
  function automatic logic [2*PAGE-1:0] decode(input logic [7:0] index);
    logic [15:0]       high;
    logic [15:0]       low;
    logic [2*PAGE-1:0] hot;
    high = 16'(1) << index[7:4];
    low  = 16'(1) << index[3:0];
    for (int h = 0; h < 16; h++) begin
      hot[16*h +: 16] = low & {16{high[h]}};
    end
    return hot;
  endfunction

  // Calendar read as an AND-OR of the one-hot select, which maps to about
  // half the cells of a binary mux tree. Each bit is ORed as one reduction,
  // because the area mapping keeps a chain of ORs as deep as it is written.
  function automatic logic [TRIB_W:0] cal_select(input logic [2*PAGE-1:0][TRIB_W:0] entry, input logic [2*PAGE-1:0] hot);
    logic [TRIB_W:0]   value;
    logic [TRIB_W:0]   element;
    logic [2*PAGE-1:0] column;
    for (int b = 0; b <= TRIB_W; b++) begin
      for (int i = 0; i < 2*PAGE; i++) begin
        element   = entry[i];
        column[i] = element[b] & hot[i];
      end
      value[b] = |column;
    end
    return value;
  endfunction

  // ==========================================================================
  // Register bus decode
  // ==========================================================================

  logic [GAIN_W-1:0] gain_kp [4];
  logic [GAIN_W-1:0] gain_ki [4];
  logic [2*PAGE-1:0][TRIB_W:0] cal_entry;
  logic              cal_page;
  logic              cal_switch;

  logic       hit_ctrl;
  logic       hit_gain;
  logic       hit_cal;
  logic       hit_rate;
  logic       hit_target;
  logic       hit_loop;
  logic       aligned;
  logic       rb_open;
  logic       rb_start;
  logic       loop_pending;
  logic       loop_done;
  logic [31:0] loop_rdata;
  logic [1:0] gain_set;
  logic       gain_ki_sel;
  logic [15:0] gain_offset;
  logic [7:0] cal_index;
  logic [2*PAGE-1:0] cal_index_hot;
  logic [TRIB_W:0]   cal_index_entry;

  assign aligned    = rb_addr[1:0] == 2'b00;
  assign hit_ctrl   = aligned & (rb_addr == REG_PLAY_CAL_CTRL);
  assign gain_offset = rb_addr - REG_GAIN;
  assign hit_gain   = aligned & (gain_offset < 16'd32);
  assign hit_cal    = aligned & (rb_addr[15:10] == REG_PLAY_CAL[15:10]);
  assign hit_rate   = aligned & (rb_addr[15:9] == REG_PLAY_RATE[15:9]);
  assign hit_target = aligned & (rb_addr[15:9] == REG_PLAY_TARGET[15:9]);
  assign hit_loop   = hit_rate | hit_target;
  assign gain_set   = gain_offset[4:3];
  assign gain_ki_sel = gain_offset[2];
  assign cal_index  = rb_addr[9:2];
  assign cal_index_hot   = decode(cal_index);
  assign cal_index_entry = cal_select(cal_entry, cal_index_hot);
  assign rb_start   = rb_req & ~rb_open & ~loop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_open      <= 1'b0;
      loop_pending <= 1'b0;
      rb_ack       <= 1'b0;
      rb_err       <= 1'b0;
      rb_rdata     <= '0;
    end else begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;

      if (!rb_req) begin
        rb_open <= 1'b0;
      end else if (rb_start) begin
        rb_open <= 1'b1;
      end

      if (rb_start && hit_loop) begin
        loop_pending <= 1'b1;
      end else if (rb_start) begin
        rb_ack   <= 1'b1;
        rb_err   <= ~(hit_ctrl | hit_gain | hit_cal);
        rb_rdata <= '0;
        if (hit_ctrl) begin
          rb_rdata[0] <= cal_page;
          rb_rdata[4] <= cal_switch;
        end
        if (hit_gain && !gain_ki_sel) begin
          rb_rdata[GAIN_W-1:0] <= gain_kp[gain_set];
        end
        if (hit_gain && gain_ki_sel) begin
          rb_rdata[GAIN_W-1:0] <= gain_ki[gain_set];
        end
        if (hit_cal) begin
          rb_rdata[TRIB_W-1:0] <= cal_index_entry[TRIB_W-1:0];
          rb_rdata[8]          <= cal_index_entry[TRIB_W];
        end
      end else if (loop_done) begin
        loop_pending <= 1'b0;
        rb_ack       <= 1'b1;
        rb_rdata     <= loop_rdata;
      end
    end
  end

  // Gains
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++) begin
        gain_kp[g] <= '0;
        gain_ki[g] <= '0;
      end
    end else if (rb_start && rb_we && hit_gain) begin
      if (gain_ki_sel) begin
        gain_ki[gain_set] <= rb_wdata[GAIN_W-1:0];
      end else begin
        gain_kp[gain_set] <= rb_wdata[GAIN_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Playout calendar
  // ==========================================================================

  logic [TRIB_W-1:0] cal_ptr;
  logic              cal_wrap;
  logic [7:0]        cal_read;
  logic [TRIB_W:0]   cal_visit;
  logic              visit_valid;
  logic [TRIB_W-1:0] visit_trib;

  assign cal_wrap = cal_ptr == TRIB_W'(PAGE - 1);
  assign cal_read  = {cal_page, cal_ptr};
  assign cal_visit = cal_select(cal_entry, decode(cal_read));

  // Each entry has its own gate, so every entry takes the same data bus
  logic [TRIB_W:0] cal_data;

  logic [2*PAGE-1:0] cal_hot;

  assign cal_data = rst ? '0 : {rb_wdata[8], rb_wdata[TRIB_W-1:0]};
  assign cal_hot  = cal_index_hot & {(2*PAGE){rb_start & rb_we & hit_cal}};

  for (genvar i = 0; i < 2*PAGE; i++) begin : g_cal
    logic            cal_clk;
    logic [TRIB_W:0] entry;

    clock_gate u_cal_gate (
      .clk     (clk),
      .enable  (cal_hot[i]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (cal_clk)
    );

    always_ff @(posedge cal_clk) begin
      entry <= cal_data;
    end

    assign cal_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_ptr     <= '0;
      cal_page    <= 1'b0;
      cal_switch  <= 1'b0;
      visit_valid <= 1'b0;
      visit_trib  <= '0;
    end else begin
      cal_ptr     <= cal_ptr + TRIB_W'(1);
      visit_valid <= cal_visit[TRIB_W];
      visit_trib  <= cal_visit[TRIB_W-1:0];

      if (cal_wrap && cal_switch) begin
        cal_page   <= ~cal_page;
        cal_switch <= 1'b0;
      end else if (rb_start && rb_we && hit_ctrl && rb_wdata[4]) begin
        cal_switch <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // NCO per tributary
  // ==========================================================================

  logic [FRAC_W-1:0] nco_phase [TRIBS];
  logic [INCR_W-1:0] nco_incr  [TRIBS];
  logic [OWED_W-1:0] owed      [TRIBS];
  logic [INCR_W:0]   nco_sum;
  logic [OWED_W-1:0] nco_carry;
  logic              nco_credit;
  logic [TRIBS-1:0]  visit_sel;
  logic [FRAC_W-1:0] visit_phase;
  logic [INCR_W-1:0] visit_incr;

  // Visited tributary's phase and increment, read through its one-hot select
  always_comb begin
    logic [TRIBS-1:0] column;
    visit_sel = TRIBS'(decode({1'b0, visit_trib}));
    for (int b = 0; b < FRAC_W; b++) begin
      for (int t = 0; t < TRIBS; t++) begin
        column[t] = nco_phase[t][b] & visit_sel[t];
      end
      visit_phase[b] = |column;
    end
    for (int b = 0; b < INCR_W; b++) begin
      for (int t = 0; t < TRIBS; t++) begin
        column[t] = nco_incr[t][b] & visit_sel[t];
      end
      visit_incr[b] = |column;
    end
  end

  // The phase and increment are registered before the add. A visit that
  // follows a visit of the same tributary takes the phase from the adder,
  // whose write has not reached the table yet.
  logic              read_valid;
  logic              read_active;
  logic [TRIB_W-1:0] read_trib;
  logic [FRAC_W-1:0] read_phase;
  logic [INCR_W-1:0] read_incr;
  logic              read_again;

  assign read_again = read_valid & (read_trib == visit_trib);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= visit_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_trib   <= visit_trib;
    read_phase  <= read_again ? nco_sum[FRAC_W-1:0] : visit_phase;
    read_incr   <= visit_incr;
    read_active <= |(trib_active & visit_sel);
  end

  assign nco_sum    = {{(INCR_W-FRAC_W+1){1'b0}}, read_phase} + {1'b0, read_incr};
  assign nco_carry  = nco_sum[INCR_W:FRAC_W];

  // Carries count only while the tributary holds a cell, so an underrun is
  // not followed by a burst of old owed words. The carry is registered and
  // added to the owed count one cycle after the add.
  logic              credit_valid;
  logic [TRIB_W-1:0] credit_trib;
  logic [OWED_W-1:0] credit_carry;

  assign nco_credit = read_valid & read_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= nco_credit & (nco_carry != '0);
    end
  end

  always_ff @(posedge clk) begin
    credit_trib  <= read_trib;
    credit_carry <= nco_carry;
  end

  // Phase registers are gated per tributary and load a shared bus, which
  // carries zero in reset
  logic [FRAC_W-1:0] phase_data;
  logic [TRIBS-1:0]  phase_hot;

  assign phase_data = rst ? '0 : nco_sum[FRAC_W-1:0];
  assign phase_hot  = TRIBS'(decode({1'b0, read_trib})) & {TRIBS{read_valid}};

  for (genvar t = 0; t < TRIBS; t++) begin : g_nco
    logic              phase_clk;
    logic [FRAC_W-1:0] phase_q;

    clock_gate u_phase_gate (
      .clk     (clk),
      .enable  (phase_hot[t]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase_q <= phase_data;
    end

    assign nco_phase[t] = phase_q;
  end

  // ==========================================================================
  // Readout scheduler
  // ==========================================================================

  logic                phase;
  logic [TRIBS-1:0]    eligible;
  logic [TRIBS-1:0]    pick;
  logic [TRIBS-1:0]    last_pick;
  logic [1:0]          word_index [TRIBS];
  logic [TRIB_W-1:0]   rr_ptr;
  logic [TRIB_W-1:0]   pick_trib;
  logic [1:0]          pick_word;
  logic                pick_lost;
  logic                pick_valid;

  logic [TRIBS-1:0] fourth_ok;
  logic [TRIBS-1:0] bank_free;
  logic             fourth_hold;
  logic [TRIBS-1:0] owed_any;

  // A release picked in an even cycle writes the egress context one cycle
  // late, in the odd cycle that a release picked next would use, so no real
  // fourth word follows it at once. The hold is registered from the pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      fourth_hold <= 1'b0;
    end else begin
      fourth_hold <= pick_valid & (pick_word == 2'd3) & ~pick_lost & ~phase;
    end
  end

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      fourth_ok[t] = (word_index[t] != 2'd3) | head_lost[t] | ~fourth_hold;
      bank_free[t] = ~bank_busy[{head_par[t], word_index[t]}];
      eligible[t]  = owed_any[t] & ~last_pick[t] & fourth_ok[t]
                   & (head_lost[t] | (head_ready[t] & bank_free[t]));
    end
  end

  // Round robin from rr_ptr upwards, then from zero, in two levels: the first
  // eligible tributary of each group of 16, then the first group. One prefix
  // over all 128 requests maps to a serial chain.
  localparam int GROUPS = TRIBS / 16;

  logic [GROUPS-1:0][15:0] group_eligible;
  logic [GROUPS-1:0][15:0] group_first;
  logic [GROUPS-1:0][15:0] upper_first;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       upper_any;
  logic [GROUPS-1:0]       group_home;
  logic [GROUPS-1:0]       group_above;
  logic [GROUPS-1:0]       group_next;
  logic [GROUPS-1:0]       group_pick;
  logic [15:0]             low_upper;
  logic                    home_hit;

  function automatic logic [15:0] first16(input logic [15:0] request);
    logic [15:0] below;
    below = request << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] request);
    logic [GROUPS-1:0] below;
    below = request << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      low_upper[l] = 4'(l) >= rr_ptr[3:0];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_eligible[g] = eligible[16*g +: 16];
      group_first[g]    = first16(group_eligible[g]);
      upper_first[g]    = first16(group_eligible[g] & low_upper);
      group_any[g]      = group_eligible[g] != '0;
      upper_any[g]      = (group_eligible[g] & low_upper) != '0;
      group_home[g]     = 3'(g) == rr_ptr[TRIB_W-1:4];
      group_above[g]    = group_any[g] & (3'(g) > rr_ptr[TRIB_W-1:4]);
    end
    home_hit   = (group_home & upper_any) != '0;
    group_next = (group_above != '0) ? first_group(group_above) : first_group(group_any);
    group_pick = home_hit ? group_home : group_next;
    for (int g = 0; g < GROUPS; g++) begin
      pick[16*g +: 16] = {16{group_pick[g]}} & (home_hit ? upper_first[g] : group_first[g]);
    end
  end

  assign pick_valid = eligible != '0;

  // A tributary picked while owed URGENT words or more keeps the round robin
  // pointer for the two cycles up to its next turn, so a fast tributary that
  // falls behind is served ahead of the others without a second pick stage
  logic [TRIBS-1:0] urgent;
  logic             pick_urgent;
  logic             last_urgent;

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      urgent[t] = owed[t] >= OWED_W'(URGENT);
    end
  end

  // The picked tributary's fields are gathered within each group while the
  // group pick settles, for both candidates of the group, and the pointer
  // past the pick is formed there too, so no encoder or incrementer follows
  // the group pick.
  logic [GROUPS-1:0][TRIB_W-1:0] upper_trib;
  logic [GROUPS-1:0][TRIB_W-1:0] first_trib;
  logic [GROUPS-1:0][TRIB_W-1:0] upper_after;
  logic [GROUPS-1:0][TRIB_W-1:0] first_after;
  logic [GROUPS-1:0][1:0]        upper_word;
  logic [GROUPS-1:0][1:0]        first_word;
  logic [GROUPS-1:0]             upper_lost;
  logic [GROUPS-1:0]             first_lost;
  logic [GROUPS-1:0]             upper_urgent;
  logic [GROUPS-1:0]             first_urgent;
  logic [TRIB_W-1:0]             pick_after;

  // Every gather ORs each bit as one reduction, so that it maps to a tree.
  always_comb begin
    logic [15:0]       upper_hot;
    logic [15:0]       first_hot;
    logic [15:0]       number_bit;
    logic [15:0]       word_bit;
    logic [15:0]       lost_row;
    logic [15:0]       urgent_row;
    logic [TRIB_W-1:0] number;
    logic [TRIB_W-1:0] upper_number;
    logic [TRIB_W-1:0] first_number;
    logic [1:0]        word;
    logic [1:0]        upper_index;
    logic [1:0]        first_index;

    for (int g = 0; g < GROUPS; g++) begin
      upper_hot = upper_first[g];
      first_hot = group_first[g];
      for (int b = 0; b < TRIB_W; b++) begin
        for (int l = 0; l < 16; l++) begin
          number        = TRIB_W'(16*g + l);
          number_bit[l] = number[b];
        end
        upper_number[b] = |(upper_hot & number_bit);
        first_number[b] = |(first_hot & number_bit);
      end
      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < 16; l++) begin
          word        = word_index[16*g + l];
          word_bit[l] = word[b];
        end
        upper_index[b] = |(upper_hot & word_bit);
        first_index[b] = |(first_hot & word_bit);
      end
      for (int l = 0; l < 16; l++) begin
        lost_row[l]   = head_lost[16*g + l];
        urgent_row[l] = urgent[16*g + l];
      end
      upper_trib[g]   = upper_number;
      first_trib[g]   = first_number;
      upper_word[g]   = upper_index;
      first_word[g]   = first_index;
      upper_lost[g]   = |(upper_hot & lost_row);
      first_lost[g]   = |(first_hot & lost_row);
      upper_urgent[g] = |(upper_hot & urgent_row);
      first_urgent[g] = |(first_hot & urgent_row);
      upper_after[g]  = upper_number + TRIB_W'(1);
      first_after[g]  = first_number + TRIB_W'(1);
    end
  end

  always_comb begin
    logic [GROUPS-1:0] trib_bit;
    logic [GROUPS-1:0] after_bit;
    logic [GROUPS-1:0] word_bit;
    logic [TRIB_W-1:0] upper_number;
    logic [TRIB_W-1:0] first_number;
    logic [TRIB_W-1:0] upper_next;
    logic [TRIB_W-1:0] first_next;
    logic [1:0]        upper_index;
    logic [1:0]        first_index;

    for (int b = 0; b < TRIB_W; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        upper_number = upper_trib[g];
        first_number = first_trib[g];
        upper_next   = upper_after[g];
        first_next   = first_after[g];
        trib_bit[g]  = home_hit ? group_home[g] & upper_number[b] : group_next[g] & first_number[b];
        after_bit[g] = home_hit ? group_home[g] & upper_next[b] : group_next[g] & first_next[b];
      end
      pick_trib[b]  = |trib_bit;
      pick_after[b] = |after_bit;
    end
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        upper_index = upper_word[g];
        first_index = first_word[g];
        word_bit[g] = home_hit ? group_home[g] & upper_index[b] : group_next[g] & first_index[b];
      end
      pick_word[b] = |word_bit;
    end
    pick_lost   = home_hit ? |(group_home & upper_lost) : |(group_next & first_lost);
    pick_urgent = home_hit ? |(group_home & upper_urgent) : |(group_next & first_urgent);
  end

  // Owed words: add the carry, hold at 31, take one per word issued. The
  // carry goes to one tributary a cycle, so one adder serves the table.
  logic [OWED_W-1:0] credit_owed;
  logic [OWED_W:0]   credit_sum;
  logic [OWED_W-1:0] credited;
  logic [OWED_W-1:0] credited_less;
  logic [TRIBS-1:0]  credit_hit;
  logic [TRIBS-1:0]  flush_hot;
  logic [OWED_W-1:0] owed_next [TRIBS];

  always_comb begin
    logic [TRIBS-1:0] column;
    for (int b = 0; b < OWED_W; b++) begin
      for (int t = 0; t < TRIBS; t++) begin
        column[t] = owed[t][b] & credit_hit[t];
      end
      credit_owed[b] = |column;
    end
  end

  assign credit_sum    = {1'b0, credit_owed} + {1'b0, credit_carry};
  assign credited      = credit_sum[OWED_W] ? '1 : credit_sum[OWED_W-1:0];
  assign credited_less = credited - OWED_W'(1);
  assign credit_hit    = TRIBS'(decode({1'b0, credit_trib})) & {TRIBS{credit_valid}};
  assign flush_hot     = TRIBS'(decode({1'b0, flush_trib})) & {TRIBS{flush_valid}};

  // Both outcomes of each row are formed from flops, so the late pick only
  // selects one
  logic [OWED_W-1:0] owed_kept [TRIBS];
  logic [OWED_W-1:0] owed_taken [TRIBS];
  logic [1:0]        word_taken [TRIBS];

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      owed_kept[t]  = credit_hit[t] ? credited : owed[t];
      owed_taken[t] = credit_hit[t] ? credited_less : owed[t] - OWED_W'(1);
      owed_next[t]  = pick[t] ? owed_taken[t] : owed_kept[t];
      word_taken[t] = word_index[t] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= 1'b0;
      rr_ptr      <= '0;
      last_pick   <= '0;
      last_urgent <= 1'b0;
      rd_valid    <= 1'b0;
      rd_trib     <= '0;
      rd_word     <= '0;
      rd_lost     <= 1'b0;
      owed_any    <= '0;
      for (int t = 0; t < TRIBS; t++) begin
        word_index[t] <= '0;
        owed[t]       <= '0;
      end
    end else begin
      phase       <= ~phase;
      last_pick   <= pick;
      last_urgent <= pick_urgent;
      rd_valid    <= pick_valid;
      rd_trib     <= pick_trib;
      rd_word     <= pick_word;
      rd_lost     <= pick_lost;
      if (pick_urgent) begin
        rr_ptr <= pick_trib;
      end else if (pick_valid && !last_urgent) begin
        rr_ptr <= pick_after;
      end
      // A row picked now is kept out of the next pick by last_pick, so its
      // owed-word flag is formed without the pick, and a credit never
      // leaves the count at zero
      for (int t = 0; t < TRIBS; t++) begin
        owed_any[t] <= credit_hit[t] | (owed[t] != '0);
        owed[t]     <= owed_next[t];
        if (flush_hot[t]) begin
          word_index[t] <= 2'd0;
        end else if (pick[t]) begin
          word_index[t] <= word_taken[t];
        end
      end
    end
  end

  // The issued row as one-hot, so that reorder selects its table rows
  // without decoding rd_trib at the far end of the strip
  assign rd_hot = last_pick;

  // ==========================================================================
  // Loop sweep slots
  // ==========================================================================

  // A slot is two cycles: the loop state row is read in the even cycle and
  // rows are written back in odd cycles only. Register accesses to the loop
  // state wait for the sweep pipeline to drain, so no row is in flight twice.
  typedef enum logic [1:0] {
    SLOT_NONE,
    SLOT_SWEEP,
    SLOT_REG
  } slot_t;

  slot_t             slot_kind;
  logic [TRIB_W-1:0] slot_trib;
  logic [TRIB_W-1:0] sweep_ptr;
  logic [2:0]        quiet;
  logic              reg_slot_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_kind     <= SLOT_NONE;
      slot_trib     <= '0;
      sweep_ptr     <= '0;
      quiet         <= '0;
      reg_slot_open <= 1'b0;
    end else if (phase) begin
      if (reg_slot_open) begin
        slot_kind     <= SLOT_NONE;
        reg_slot_open <= 1'b0;
        quiet         <= '0;
      end else if (loop_pending && quiet == 3'(DRAIN)) begin
        slot_kind     <= SLOT_REG;
        slot_trib     <= rb_addr[8:2];
        reg_slot_open <= 1'b1;
      end else if (loop_pending) begin
        slot_kind <= SLOT_NONE;
        quiet     <= quiet + 3'd1;
      end else begin
        slot_kind <= SLOT_SWEEP;
        slot_trib <= sweep_ptr;
        sweep_ptr <= sweep_ptr + TRIB_W'(1);
        quiet     <= '0;
      end
    end else begin
      slot_kind <= SLOT_NONE;
    end
  end

  assign sweep_valid = slot_kind == SLOT_SWEEP;
  assign sweep_trib  = slot_trib;

  // ==========================================================================
  // Loop state macro
  // ==========================================================================

  // Row: nominal increment [63:44], target and gain set [43:26], integral [25:0]
  logic              loop_ce;
  logic              loop_we;
  logic [TRIB_W-1:0] loop_addr;
  logic [63:0]       loop_wdata;
  logic [63:0]       loop_rdata_raw;

  logic              wb_valid;
  logic [TRIB_W-1:0] wb_trib;
  logic [63:0]       wb_row;
  logic              reg_wr_valid;
  logic [TRIB_W-1:0] reg_wr_trib;
  logic [63:0]       reg_wr_row;

  assign loop_ce    = (slot_kind != SLOT_NONE) | wb_valid | reg_wr_valid;
  assign loop_we    = wb_valid | reg_wr_valid;
  always_comb begin
    if (slot_kind != SLOT_NONE) begin
      loop_addr = slot_trib;
    end else if (reg_wr_valid) begin
      loop_addr = reg_wr_trib;
    end else begin
      loop_addr = wb_trib;
    end
  end
  assign loop_wdata = reg_wr_valid ? reg_wr_row : wb_row;

  sram_128x64 u_loop (
    .clk   (clk),
    .ce    (loop_ce),
    .we    (loop_we),
    .addr  (loop_addr),
    .wdata (loop_wdata),
    .rdata (loop_rdata_raw)
  );

  // ==========================================================================
  // PI pipeline
  // ==========================================================================

  // Stage 1: read issued, stage 2: row registered
  slot_t             s1_kind;
  logic [TRIB_W-1:0] s1_trib;
  slot_t             s2_kind;
  logic [TRIB_W-1:0] s2_trib;
  logic [63:0]       s2_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_kind <= SLOT_NONE;
      s2_kind <= SLOT_NONE;
    end else begin
      s1_kind <= slot_kind;
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge clk) begin
    s1_trib <= slot_trib;
    s2_trib <= s1_trib;
    if (s1_kind != SLOT_NONE) begin
      s2_row <= loop_rdata_raw;
    end
  end

  // Register access to a loop row: read at stage 2, write back in the next
  // (odd) cycle
  logic [INCR_W-1:0]   s2_rate;
  logic [TARGET_W-1:0] s2_target;
  logic [INTEG_W-1:0]  s2_integ;
  logic                reg_rate;

  assign s2_rate   = s2_row[63:44];
  assign s2_target = s2_row[43:26];
  assign s2_integ  = s2_row[25:0];
  assign reg_rate  = rb_addr[15:9] == REG_PLAY_RATE[15:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_wr_valid <= 1'b0;
      loop_done    <= 1'b0;
      loop_rdata   <= '0;
      reg_wr_row   <= '0;
      reg_wr_trib  <= '0;
    end else begin
      reg_wr_valid <= (s2_kind == SLOT_REG) & rb_we;
      loop_done    <= s2_kind == SLOT_REG;
      if (s2_kind == SLOT_REG) begin
        reg_wr_trib <= s2_trib;
        loop_rdata <= reg_rate ? 32'(s2_rate) : 32'(s2_target);
        reg_wr_row <= s2_row;
        if (reg_rate) begin
          reg_wr_row[63:44] <= rb_wdata[INCR_W-1:0];
        end else begin
          reg_wr_row[43:26] <= rb_wdata[TARGET_W-1:0];
        end
      end
    end
  end

  // Stage 2: age and fill error. The target is taken off in stage 2b, where
  // only the low 17 bits of the age matter because a larger age saturates.
  // The high bits are never subtracted: they are zero when the time's high
  // bits equal the fill time's plus the low borrow. Both comparisons are
  // registered with the borrow and chosen in stage 2b.
  localparam int HIGH_W = TIME_W - 17;

  logic [17:0]         age_low;
  logic [HIGH_W-1:0]   high_differ;
  logic [HIGH_W-2:0]   high_carry;
  logic                high_same;
  logic                high_next;
  logic signed [9:0]   fill_error;
  logic                run;

  assign age_low         = {1'b0, time_egr[16:0]} - {1'b0, sweep_fill_time[16:0]};
  assign high_same       = time_egr[TIME_W-1:17] == sweep_fill_time[TIME_W-1:17];

  // time = fill + 1 without a carry chain: time + ~fill is zero exactly when
  // each bit of time ^ ~fill equals the carry that the bit below passes up,
  // which for a zero sum is time | ~fill of that bit
  assign high_differ     = time_egr[TIME_W-1:17] ^ ~sweep_fill_time[TIME_W-1:17];
  assign high_carry      = time_egr[TIME_W-2:17] | ~sweep_fill_time[TIME_W-2:17];
  assign high_next       = high_differ == {high_carry, 1'b0};
  assign fill_error      = $signed({1'b0, sweep_count}) - $signed({2'b00, sweep_size[8:1]});
  assign run             = sweep_enable & sweep_fill_valid;

  slot_t                     sb_kind;
  logic [TRIB_W-1:0]         sb_trib;
  logic [INCR_W-1:0]         sb_rate;
  logic [TARGET_W-1:0]       sb_target;
  logic signed [INTEG_W-1:0] sb_integ;
  logic [16:0]               sb_age;
  logic                      sb_borrow;
  logic                      sb_high_same;
  logic                      sb_high_next;
  logic                      sb_age_high;
  logic signed [9:0]         sb_fill_error;
  logic                      sb_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_kind <= SLOT_NONE;
    end else begin
      sb_kind <= slot_t'((s2_kind == SLOT_SWEEP) ? SLOT_SWEEP : SLOT_NONE);
    end
  end

  always_ff @(posedge clk) begin
    sb_trib       <= s2_trib;
    sb_rate       <= s2_rate;
    sb_target     <= s2_target;
    sb_integ      <= s2_integ;
    sb_age        <= age_low[16:0];
    sb_borrow     <= age_low[17];
    sb_high_same  <= high_same;
    sb_high_next  <= high_next;
    sb_fill_error <= fill_error;
    sb_run        <= run;
  end

  // Stage 2b: age less target, saturated to 16 bits, and the error sum, gains
  // sampled. An age of 2^17 or more is above the largest target by more than
  // 32,767.
  logic signed [15:0]      phase_error;
  logic signed [ERR_W-1:0] error_sum;
  logic signed [18:0]      age_less_target;

  assign sb_age_high     = sb_borrow ? ~sb_high_next : ~sb_high_same;
  assign age_less_target = $signed({2'b00, sb_age}) - $signed({3'b000, sb_target[15:0]});

  always_comb begin
    if (sb_age_high || age_less_target > 19'sd32767) begin
      phase_error = 16'sh7FFF;
    end else if (age_less_target < -19'sd32768) begin
      phase_error = -16'sh8000;
    end else begin
      phase_error = age_less_target[15:0];
    end
  end

  assign error_sum = ERR_W'(phase_error) + (ERR_W'(sb_fill_error) <<< 4);

  slot_t                   s3_kind;
  logic [TRIB_W-1:0]       s3_trib;
  logic [GAIN_W-1:0]       s3_kp;
  logic [GAIN_W-1:0]       s3_ki;
  logic [INCR_W-1:0]       s3_rate;
  logic [TARGET_W-1:0]     s3_target;
  logic signed [INTEG_W-1:0] s3_integ;
  logic signed [ERR_W-1:0] s3_error;
  logic                    s3_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_kind <= SLOT_NONE;
    end else begin
      s3_kind <= sb_kind;
    end
  end

  always_ff @(posedge clk) begin
    s3_trib   <= sb_trib;
    s3_kp     <= gain_kp[sb_target[17:16]];
    s3_ki     <= gain_ki[sb_target[17:16]];
    s3_rate   <= sb_rate;
    s3_target <= sb_target;
    s3_integ  <= sb_integ;
    s3_error  <= error_sum;
    s3_run    <= sb_run;
  end

  // Stage 3: partial products
  slot_t                 s4_kind;
  logic [TRIB_W-1:0]     s4_trib;
  logic [INCR_W-1:0]     s4_rate;
  logic [TARGET_W-1:0]   s4_target;
  logic signed [INTEG_W-1:0] s4_integ;
  logic                  s4_run;
  logic signed [ERR_W+8:0] s4_kp_low;
  logic signed [ERR_W+8:0] s4_kp_high;
  logic signed [ERR_W+8:0] s4_ki_low;
  logic signed [ERR_W+8:0] s4_ki_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_kind <= SLOT_NONE;
    end else begin
      s4_kind <= s3_kind;
    end
  end

  always_ff @(posedge clk) begin
    s4_trib    <= s3_trib;
    s4_rate    <= s3_rate;
    s4_target  <= s3_target;
    s4_integ   <= s3_integ;
    s4_run     <= s3_run;
    s4_kp_low  <= (ERR_W+9)'(s3_error * $signed({1'b0, s3_kp[7:0]}));
    s4_kp_high <= (ERR_W+9)'(s3_error * $signed({1'b0, s3_kp[15:8]}));
    s4_ki_low  <= (ERR_W+9)'(s3_error * $signed({1'b0, s3_ki[7:0]}));
    s4_ki_high <= (ERR_W+9)'(s3_error * $signed({1'b0, s3_ki[15:8]}));
  end

  // Stage 4: full products
  localparam int PROD_W = ERR_W + GAIN_W;

  slot_t                   s5_kind;
  logic [TRIB_W-1:0]       s5_trib;
  logic [INCR_W-1:0]       s5_rate;
  logic [TARGET_W-1:0]     s5_target;
  logic signed [INTEG_W-1:0] s5_integ;
  logic                    s5_run;
  logic signed [PROD_W-1:0] s5_kp_error;
  logic signed [PROD_W-1:0] s5_ki_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_kind <= SLOT_NONE;
    end else begin
      s5_kind <= s4_kind;
    end
  end

  always_ff @(posedge clk) begin
    s5_trib     <= s4_trib;
    s5_rate     <= s4_rate;
    s5_target   <= s4_target;
    s5_integ    <= s4_integ;
    s5_run      <= s4_run;
    s5_kp_error <= (PROD_W'(s4_kp_high) <<< 8) + PROD_W'(s4_kp_low);
    s5_ki_error <= (PROD_W'(s4_ki_high) <<< 8) + PROD_W'(s4_ki_low);
  end

  // Stage 5: proportional term and integral, saturated to 26 bits
  localparam int PROP_W = PROD_W - 16;
  localparam int ISTEP_W = PROD_W - 10;

  logic signed [PROP_W-1:0]  proportional;
  logic signed [ISTEP_W-1:0] integ_step;
  logic signed [INTEG_W:0]   integ_sum;
  logic signed [INTEG_W-1:0] integ_new;

  assign proportional = PROP_W'(s5_kp_error >>> 16);
  assign integ_step   = ISTEP_W'(s5_ki_error >>> 10);
  assign integ_sum    = (INTEG_W+1)'(s5_integ) + (INTEG_W+1)'(integ_step);

  always_comb begin
    if (!s5_run) begin
      integ_new = '0;
    end else if (integ_sum[INTEG_W] != integ_sum[INTEG_W-1]) begin
      integ_new = integ_sum[INTEG_W] ? {1'b1, {(INTEG_W-1){1'b0}}} : {1'b0, {(INTEG_W-1){1'b1}}};
    end else begin
      integ_new = integ_sum[INTEG_W-1:0];
    end
  end

  slot_t                     s6_kind;
  logic [TRIB_W-1:0]         s6_trib;
  logic [INCR_W-1:0]         s6_rate;
  logic [TARGET_W-1:0]       s6_target;
  logic signed [INTEG_W-1:0] s6_integ;
  logic signed [PROP_W-1:0]  s6_proportional;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_kind <= SLOT_NONE;
    end else begin
      s6_kind <= s5_kind;
    end
  end

  always_ff @(posedge clk) begin
    s6_trib         <= s5_trib;
    s6_rate         <= s5_rate;
    s6_target       <= s5_target;
    s6_integ        <= integ_new;
    s6_proportional <= s5_run ? proportional : '0;
  end

  // Stage 6: increment sum = nominal + P + I/256
  localparam int SUM_W = INCR_W + 2;

  logic signed [SUM_W-1:0] incr_sum;

  assign incr_sum = SUM_W'({1'b0, s6_rate}) + SUM_W'(s6_proportional) + SUM_W'(s6_integ >>> 8);

  slot_t                     s7_kind;
  logic [TRIB_W-1:0]         s7_trib;
  logic [INCR_W-1:0]         s7_rate;
  logic [TARGET_W-1:0]       s7_target;
  logic signed [INTEG_W-1:0] s7_integ;
  logic signed [SUM_W-1:0]   s7_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_kind <= SLOT_NONE;
    end else begin
      s7_kind <= s6_kind;
    end
  end

  always_ff @(posedge clk) begin
    s7_trib   <= s6_trib;
    s7_rate   <= s6_rate;
    s7_target <= s6_target;
    s7_integ  <= s6_integ;
    s7_sum    <= incr_sum;
  end

  // Stage 7: increment held to 0 .. 2^20-1, NCO increment written
  logic [INCR_W-1:0] incr_new;

  always_comb begin
    if (s7_sum[SUM_W-1]) begin
      incr_new = '0;
    end else if (s7_sum[SUM_W-2:INCR_W] != '0) begin
      incr_new = '1;
    end else begin
      incr_new = s7_sum[INCR_W-1:0];
    end
  end

  // Stage 8: write back the row (an odd cycle)
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s7_kind == SLOT_SWEEP;
    end
  end

  always_ff @(posedge clk) begin
    wb_trib <= s7_trib;
    wb_row  <= {s7_rate, s7_target, s7_integ};
  end

  // Increment registers, gated per tributary like the phase
  logic [INCR_W-1:0] incr_data;

  logic [TRIBS-1:0] incr_hot;

  assign incr_data = rst ? '0 : incr_new;
  assign incr_hot  = TRIBS'(decode({1'b0, s7_trib})) & {TRIBS{s7_kind == SLOT_SWEEP}};

  for (genvar t = 0; t < TRIBS; t++) begin : g_incr
    logic              incr_clk;
    logic [INCR_W-1:0] incr_q;

    clock_gate u_incr_gate (
      .clk     (clk),
      .enable  (incr_hot[t]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (incr_clk)
    );

    always_ff @(posedge incr_clk) begin
      incr_q <= incr_data;
    end

    assign nco_incr[t] = incr_q;
  end

endmodule
