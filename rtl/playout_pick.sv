// ----------------------------------------------------------------------------
// playout_pick.sv    readout pick, issue registers and owed-word write
// ----------------------------------------------------------------------------

module playout_pick
  import sar_pkg::*;
#(
  parameter int COUNT_W = 5
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              odd,

  // Playout rows
  input  logic [TRIBS-1:0][COUNT_W-1:0]     credit_count,
  input  logic [TRIBS-1:0][COUNT_W-1:0]     issue_count,
  input  logic [TRIBS-1:0][1:0]             word_index,
  input  logic [TRIBS-1:0]                  owed_any,
  input  logic [TRIBS-1:0]                  owed_urgent,

  // Reorder flags and the pool write mask
  input  logic [TRIBS-1:0]                  head_ready,
  input  logic [TRIBS-1:0]                  head_lost,
  input  logic [TRIBS-1:0]                  head_par,
  input  logic [POOL_BANKS-1:0]             bank_busy,

  // Visit credits decided in X and X - 1, seen in X + 1
  input  logic                              credit_we,
  input  logic [TRIB_W-1:0]                 credit_trib,
  input  logic [COUNT_W-1:0]                credit_value,
  input  logic                              credit_prior_valid,
  input  logic [TRIB_W-1:0]                 credit_prior_trib,
  input  logic [COUNT_W-1:0]                credit_prior_value,

  // Issue, registered at the end of X
  output logic                              rd_valid,
  output logic [TRIB_W-1:0]                 rd_trib,
  output logic [TRIBS-1:0]                  rd_hot,
  output logic [1:0]                        rd_word,
  output logic                              rd_lost,

  // Row write of the issued tributary in X + 1
  output logic [COUNT_W-1:0]                issue_value,
  output logic                              issue_any,
  output logic                              issue_urgent
);

  localparam int GROUPS = TRIBS / 16;
  localparam int URGENT = 8;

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

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [TRIBS-1:0] eligible;
  logic             fourth_hold;

  // A real fourth word is held for a cycle after one picked in an odd
  // cycle, because both releases would write the egress context in the
  // same odd cycle
  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      logic bank_free;
      logic fourth_ok;
      bank_free   = ~bank_busy[{head_par[t], word_index[t]}];
      fourth_ok   = ~(fourth_hold & (word_index[t] == 2'd3) & ~head_lost[t]);
      eligible[t] = owed_any[t] & ~rd_hot[t] & fourth_ok & (head_lost[t] | (head_ready[t] & bank_free));
    end
  end

  // ==========================================================================
  // Candidates and choice of group
  // ==========================================================================

  logic [TRIB_W-1:0]             pointer;
  logic [15:0]                   upper;
  logic [GROUPS-1:0]             home;
  logic [GROUPS-1:0]             above;
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0]             home_upper;
  logic [GROUPS-1:0][15:0]       candidate;
  logic [GROUPS-1:0]             group_pick;
  logic                          pick_valid;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      upper[l] = 4'(l) >= pointer[3:0];
    end
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] request;
      request       = eligible[16*g +: 16];
      home[g]       = 3'(g) == pointer[TRIB_W-1:4];
      above[g]      = 3'(g) > pointer[TRIB_W-1:4];
      group_any[g]  = request != '0;
      home_upper[g] = home[g] & ((request & upper) != '0);
      candidate[g]  = home_upper[g] ? first16(request & upper) : first16(request);
    end
  end

  // Round robin over the groups: the pointer's own group from the pointer
  // up, then the groups above it, then from group 0
  always_comb begin
    if (home_upper != '0) begin
      group_pick = home;
    end else if ((group_any & above) != '0) begin
      group_pick = first_group(group_any & above);
    end else begin
      group_pick = first_group(group_any);
    end
  end

  assign pick_valid = group_any != '0;

  // ==========================================================================
  // Gathers of each group's candidate
  // ==========================================================================

  // Each bit is one OR reduction over the group, in parallel with the choice
  // of group. The flags go through the group choice in this cycle, and the
  // counts are registered as level 1 of the picked row's read.
  localparam logic [63:0] LOCAL_MASK = {16'hFF00, 16'hF0F0, 16'hCCCC, 16'hAAAA};
  localparam logic [23:0] GROUP_MASK = {8'hF0, 8'hCC, 8'hAA};

  logic [1:0][TRIBS-1:0]          word_column;
  logic [COUNT_W-1:0][TRIBS-1:0]  credit_column;
  logic [COUNT_W-1:0][TRIBS-1:0]  issue_column;
  logic [GROUPS-1:0][3:0]         local_index;
  logic [GROUPS-1:0][TRIB_W-1:0]  after;
  logic [GROUPS-1:0][1:0]         candidate_word;
  logic [GROUPS-1:0]              candidate_lost;
  logic [GROUPS-1:0]              candidate_urgent;
  logic [GROUPS-1:0][COUNT_W-1:0] candidate_credit;
  logic [GROUPS-1:0][COUNT_W-1:0] candidate_issue;

  for (genvar t = 0; t < TRIBS; t++) begin : g_column
    for (genvar b = 0; b < 2; b++) begin : g_word
      assign word_column[b][t] = word_index[t][b];
    end
    for (genvar b = 0; b < COUNT_W; b++) begin : g_count
      assign credit_column[b][t] = credit_count[t][b];
      assign issue_column[b][t]  = issue_count[t][b];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_gather
    for (genvar b = 0; b < 4; b++) begin : g_local
      assign local_index[g][b] = |(candidate[g] & LOCAL_MASK[16*b +: 16]);
    end
    for (genvar b = 0; b < 2; b++) begin : g_word
      assign candidate_word[g][b] = |(candidate[g] & word_column[b][16*g +: 16]);
    end
    for (genvar b = 0; b < COUNT_W; b++) begin : g_count
      assign candidate_credit[g][b] = |(candidate[g] & credit_column[b][16*g +: 16]);
      assign candidate_issue[g][b]  = |(candidate[g] & issue_column[b][16*g +: 16]);
    end
    assign candidate_lost[g]   = |(candidate[g] & head_lost[16*g +: 16]);
    assign candidate_urgent[g] = |(candidate[g] & owed_urgent[16*g +: 16]);
    assign after[g]            = {3'(g), local_index[g]} + TRIB_W'(1);
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [TRIBS-1:0]              pick_hot;
  logic [TRIB_W-1:0]             pick_trib;
  logic [TRIB_W-1:0]             pick_after;
  logic [1:0]                    pick_word;
  logic                          pick_lost;
  logic                          pick_urgent;
  logic [3:0][GROUPS-1:0]        local_column;
  logic [TRIB_W-1:0][GROUPS-1:0] after_column;
  logic [1:0][GROUPS-1:0]        candidate_word_column;

  for (genvar g = 0; g < GROUPS; g++) begin : g_pick
    assign pick_hot[16*g +: 16] = candidate[g] & {16{group_pick[g]}};
    for (genvar b = 0; b < 4; b++) begin : g_local
      assign local_column[b][g] = local_index[g][b];
    end
    for (genvar b = 0; b < TRIB_W; b++) begin : g_after
      assign after_column[b][g] = after[g][b];
    end
    for (genvar b = 0; b < 2; b++) begin : g_word
      assign candidate_word_column[b][g] = candidate_word[g][b];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_group_bit
    assign pick_trib[4+b] = |(group_pick & GROUP_MASK[8*b +: 8]);
  end
  for (genvar b = 0; b < 4; b++) begin : g_local_bit
    assign pick_trib[b] = |(group_pick & local_column[b]);
  end
  for (genvar b = 0; b < TRIB_W; b++) begin : g_after_bit
    assign pick_after[b] = |(group_pick & after_column[b]);
  end
  for (genvar b = 0; b < 2; b++) begin : g_word_bit
    assign pick_word[b] = |(group_pick & candidate_word_column[b]);
  end

  assign pick_lost   = |(group_pick & candidate_lost);
  assign pick_urgent = |(group_pick & candidate_urgent);

  // A tributary picked while owed URGENT words or more keeps the pointer,
  // and the next pick leaves it there unless that one is urgent too
  logic last_urgent;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer     <= '0;
      last_urgent <= 1'b0;
      fourth_hold <= 1'b0;
      rd_valid    <= 1'b0;
      rd_hot      <= '0;
    end else begin
      last_urgent <= pick_urgent;
      fourth_hold <= pick_valid & (pick_word == 2'd3) & ~pick_lost & odd;
      rd_valid    <= pick_valid;
      rd_hot      <= pick_hot;
      if (pick_urgent) begin
        pointer <= pick_trib;
      end else if (pick_valid && !last_urgent) begin
        pointer <= pick_after;
      end
    end
  end

  logic [GROUPS-1:0]              level1_group;
  logic [GROUPS-1:0][COUNT_W-1:0] level1_credit;
  logic [GROUPS-1:0][COUNT_W-1:0] level1_issue;

  always_ff @(posedge clk) begin
    rd_trib       <= pick_trib;
    rd_word       <= pick_word;
    rd_lost       <= pick_lost;
    level1_group  <= group_pick;
    level1_credit <= candidate_credit;
    level1_issue  <= candidate_issue;
  end

  // ==========================================================================
  // Issue datapath, X + 1
  // ==========================================================================

  logic [COUNT_W-1:0] row_credit;
  logic [COUNT_W-1:0] row_issue;
  logic [COUNT_W-1:0] credit;
  logic [COUNT_W-1:0] owed;

  // Level 2 of the picked row
  logic [COUNT_W-1:0][GROUPS-1:0] credit_group_column;
  logic [COUNT_W-1:0][GROUPS-1:0] issue_group_column;

  for (genvar b = 0; b < COUNT_W; b++) begin : g_level2
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign credit_group_column[b][g] = level1_credit[g][b];
      assign issue_group_column[b][g]  = level1_issue[g][b];
    end
    assign row_credit[b] = |(credit_group_column[b] & level1_group);
    assign row_issue[b]  = |(issue_group_column[b] & level1_group);
  end

  // The visits' credits of X - 1 and X have not landed in the row read in X
  always_comb begin
    if (credit_we && credit_trib == rd_trib) begin
      credit = credit_value;
    end else if (credit_prior_valid && credit_prior_trib == rd_trib) begin
      credit = credit_prior_value;
    end else begin
      credit = row_credit;
    end
  end

  assign issue_value  = row_issue + COUNT_W'(1);
  assign owed         = credit - issue_value;
  assign issue_any    = owed != '0;
  assign issue_urgent = owed >= COUNT_W'(URGENT);

endmodule
