// ----------------------------------------------------------------------------
// cell_asm.sv    cell assembly banks, row allocation and dispatch read
// ----------------------------------------------------------------------------

module cell_asm
  import sar_pkg::*;
#(
  parameter int FINALS   = 12,
  parameter int DEPTH012 = 5,
  parameter int DEPTH3   = 4,
  parameter int LEVEL_W  = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Residue read from a position-3 bank
  input  logic                          read_valid,
  input  logic                          read_half,
  input  logic [5:0]                    read_row,
  output logic [WORD_W-1:0]             read_data,

  // Writes from the packer
  input  logic                          full_valid,
  input  logic [2:0]                    full_bank,
  input  logic [5:0]                    full_row,
  input  logic [WORD_W-1:0]             full_data,
  input  logic                          full_second,
  input  logic                          res_valid,
  input  logic [1:0]                    res_offer,
  input  logic                          res_half,
  input  logic [5:0]                    res_row,
  input  logic [WORD_W-1:0]             res_data,
  input  logic                          must_valid,
  input  logic                          must_half,
  output logic [8*LEVEL_W-1:0]          buffer_level,

  // Row allocation in the packer's stage 1, row returned in stage 2
  output logic [7:0]                    prefetch_valid,
  input  logic                          alloc_valid,
  input  logic [2:0]                    alloc_bank,
  input  logic [TRIB_W-1:0]             alloc_trib,
  input  logic [1:0]                    alloc_pos,
  output logic [5:0]                    alloc_row,

  // Row map read for the header build, level 1 in stage 1, level 2 in stage 2
  input  logic [3:0]                    table_index,
  input  logic [TRIB_W-1:0]             done_trib,
  output logic [17:0]                   map_rows,

  // Final-word store flags to the packer, with their next state and the
  // entries loaded in this cycle
  output logic [FINALS-1:0]             final_valid,
  output logic [FINALS*TRIB_W-1:0]      final_tribs,
  output logic [$clog2(FINALS+1)-1:0]   final_count,
  output logic [FINALS-1:0]             final_valid_next,
  output logic [FINALS-1:0]             final_fill,
  output logic                          final_clear,

  // Dispatch read of a whole cell
  input  logic [TRIB_W-1:0]             disp_trib,
  input  logic [17:0]                   disp_rows,
  input  logic [1:0]                    disp_rot,
  input  logic                          disp_go,
  output logic [1:0]                    final_read,
  output logic [CELL_WORDS*WORD_W-1:0]  cell_data
);

  localparam int BANKS  = 8;
  localparam int ROWS   = 64;
  localparam int GROUPS = TRIBS / 16;

  logic [BANKS-1:0]   bank_ce;
  logic [BANKS-1:0]   bank_we;
  logic [5:0]         bank_addr  [BANKS];
  logic [WORD_W-1:0]  bank_wdata [BANKS];
  logic [WORD_W-1:0]  bank_rdata [BANKS];
  logic [BANKS-1:0]   take_memory;
  logic [WORD_W-1:0]  buffer_word [BANKS];
  logic [BANKS-1:0]   bank_disp;

  logic [BANKS-1:0]   busy;
  logic [BANKS-1:0]   full_hit;

  logic               disp_half;
  logic               final_in;
  logic               final_hit;
  logic               final_held;
  logic [5:0]         disp_addr [3];

  assign disp_half = disp_trib[6];

  // Row of each bank of words 0 to 2: bank column k holds word (k - t) mod 3
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case ((k + 3 - int'(disp_rot)) % 3)
        0:       disp_addr[k] = disp_rows[5:0];
        1:       disp_addr[k] = disp_rows[11:6];
        default: disp_addr[k] = disp_rows[17:12];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Row allocation
  // --------------------------------------------------------------------------

  // Each bank of words 0 to 2 keeps one free row ready. A word takes it in the
  // cycle in which it leaves the packer's stage 1, and the allocation register
  // clears the row's free flag and writes the row map a cycle later.
  logic [5:0]         pre_row   [BANKS];
  logic [BANKS-1:0]   pre_valid;

  logic               alloc_q_valid;
  logic [5:0]         alloc_q_row;
  logic [TRIB_W-1:0]  alloc_q_trib;
  logic [1:0]         alloc_q_pos;
  logic               alloc_q2_valid;
  logic [TRIB_W-1:0]  alloc_q2_trib;
  logic [1:0]         alloc_q2_pos;
  logic [5:0]         alloc_q2_row;

  logic               free_q_valid;
  logic               free_q_half;
  logic [5:0]         free_q_row [3];

  for (genvar b = 0; b < BANKS; b++) begin : g_alloc
    if (b % 4 == 3) begin : g_none
      assign pre_row[b]   = '0;
      assign pre_valid[b] = 1'b0;
    end else begin : g_rows
      logic [ROWS-1:0]  flags;
      logic [ROWS-1:0]  candidates;
      logic [7:0]       group_any;
      logic [2:0]       group_low [8];
      logic [2:0]       group_pick;
      logic [5:0]       found_row;
      logic             found;
      logic             taken;
      logic             taken_q;
      logic [5:0]       taken_row;
      logic [5:0]       row_q;
      logic             valid_q;
      logic             freed;

      // The prefetched row and the row taken last cycle still show their
      // flags set, so the finder leaves them out. Both come from this bank's
      // own registers, which keeps the finder off the allocation register's
      // fan-out to the row map.
      always_comb begin
        candidates = flags;
        for (int r = 0; r < ROWS; r++) begin
          if ((valid_q & (row_q == 6'(r))) | (taken_q & (taken_row == 6'(r)))) begin
            candidates[r] = 1'b0;
          end
        end
      end

      // Lowest free row in two levels, within each group of 8 and then the
      // first group
      always_comb begin
        for (int g = 0; g < 8; g++) begin
          group_any[g] = (candidates[8*g +: 8] != 8'd0);
          group_low[g] = 3'd0;
          for (int r = 7; r >= 0; r--) begin
            if (candidates[8*g + r]) begin
              group_low[g] = 3'(r);
            end
          end
        end
        group_pick = 3'd0;
        for (int g = 7; g >= 0; g--) begin
          if (group_any[g]) begin
            group_pick = 3'(g);
          end
        end
        found     = (group_any != 8'd0);
        found_row = {group_pick, group_low[group_pick]};
      end

      assign taken = alloc_valid & (alloc_bank == 3'(b));

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          row_q   <= '0;
        end else if (~valid_q | taken) begin
          valid_q <= found;
          row_q   <= found_row;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          taken_q <= 1'b0;
        end else begin
          taken_q <= taken;
        end
      end

      always_ff @(posedge clk) begin
        taken_row <= row_q;
      end

      // Cleared a cycle after the row is taken, set from the free register a
      // cycle after the dispatch read
      assign freed = free_q_valid & (free_q_half == b[2]);

      always_ff @(posedge clk) begin
        if (rst) begin
          flags <= '1;
        end else begin
          for (int r = 0; r < ROWS; r++) begin
            if (taken_q & (taken_row == 6'(r))) begin
              flags[r] <= 1'b0;
            end else if (freed & (free_q_row[b % 4] == 6'(r))) begin
              flags[r] <= 1'b1;
            end
          end
        end
      end

      assign pre_row[b]   = row_q;
      assign pre_valid[b] = valid_q;
    end
  end

  assign prefetch_valid = pre_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q_valid  <= 1'b0;
      alloc_q2_valid <= 1'b0;
    end else begin
      alloc_q_valid  <= alloc_valid;
      alloc_q2_valid <= alloc_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_q_row   <= pre_row[alloc_bank];
    alloc_q_trib  <= alloc_trib;
    alloc_q_pos   <= alloc_pos;
    alloc_q2_trib <= alloc_q_trib;
    alloc_q2_pos  <= alloc_q_pos;
    alloc_q2_row  <= alloc_q_row;
  end

  assign alloc_row = alloc_q_row;

  // --------------------------------------------------------------------------
  // Row map of the open cells
  // --------------------------------------------------------------------------

  // One clock gate per entry, each loading the allocation register's row
  logic [17:0]        map [TRIBS];
  logic [17:0]        map_l1 [GROUPS];
  logic [5:0]         map_next;

  assign map_next = alloc_q_row;

  for (genvar t = 0; t < TRIBS; t++) begin : g_map
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic             entry_clk;
      logic [5:0]       row;

      clock_gate u_map_gate (
        .clk     (clk),
        .enable  (alloc_q_valid & (alloc_q_trib == 7'(t)) & (alloc_q_pos == 2'(w))),
        .reset   (1'b0),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row <= map_next;
      end

      assign map[t][6*w +: 6] = row;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      map_l1[g] <= map[{3'(g), table_index}];
    end
  end

  // A row allocated by the word just ahead is written only at the end of its
  // stage 2, after this word's level-1 read, so it is taken from stage 3.
  // Each word position is compared with a constant select because a
  // variable part-select write here reaches the Yosys-written netlist as a
  // negative-offset select, which Verilator 5.046 reads as zero.
  always_comb begin
    map_rows = map_l1[done_trib[6:4]];
    for (int w = 0; w < 3; w++) begin
      if (alloc_q2_valid & (alloc_q2_trib == done_trib) & (alloc_q2_pos == 2'(w))) begin
        map_rows[6*w +: 6] = alloc_q2_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final-word store
  // --------------------------------------------------------------------------

  // A cell's final word waits here for its dispatch instead of in the
  // position-3 bank, which then carries residues only. While every entry is
  // taken the word is written to its position-3 row.
  logic [FINALS-1:0]    final_stored;
  logic [FINALS-1:0]    final_parked;
  logic [FINALS-1:0]    final_load;
  logic [FINALS-1:0]    final_same;
  logic [FINALS-1:0]    final_match;
  logic [FINALS-1:0]    final_pick;
  logic [TRIB_W-1:0]    final_trib [FINALS];
  logic [WORD_W-1:0]    final_data [FINALS];
  logic [TRIB_W-1:0]    final_new_trib;
  logic                 final_new_same;
  logic                 final_new_hit;
  logic                 final_room;

  // An entry read by a dispatch stays taken for two more cycles, because the
  // cell read takes its word three cycles after the read. The packer sees
  // the same flags, so both agree on the room left. The taken flags and
  // their count are registered from the next state of the four, because
  // they reach the packer's stall, and the packer also gets that next state.
  logic [FINALS-1:0]    final_taken;
  logic [FINALS-1:0]    final_pick_q;
  logic [FINALS-1:0]    stored_next;
  logic [FINALS-1:0]    parked_next;
  logic [FINALS-1:0]    pick_next;
  logic [FINALS-1:0]    taken_next;
  logic [$clog2(FINALS+1)-1:0] final_count_next;

  assign final_room     = (final_taken != '1);
  assign final_in       = full_valid & (full_bank[1:0] == 2'd3) & final_room;
  assign final_new_trib = {full_bank[2], full_row};
  assign final_new_same = (final_new_trib == disp_trib);
  assign final_new_hit  = final_in & ~full_second & final_new_same;
  assign final_valid    = final_taken;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < FINALS; i++) begin
      final_load[i]  = final_in & ~final_taken[i] & ~taken;
      taken          = taken | final_load[i];
      final_same[i]  = (final_trib[i] == disp_trib);
      final_match[i] = final_stored[i] & final_same[i];
    end
  end

  // A cell whose final word is in the store, or goes into it in the read
  // cycle, does not read its position-3 bank. Any other cell reads its
  // position-3 row in the cycle after the dispatch read, from registers.
  assign final_held = (final_match != '0);
  assign final_hit  = final_held | final_new_hit;

  logic               final_read_valid;
  logic               final_read_half;
  logic [5:0]         final_read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_read_valid <= 1'b0;
    end else begin
      final_read_valid <= disp_go & ~final_hit;
    end
  end

  always_ff @(posedge clk) begin
    final_read_half <= disp_half;
    final_read_row  <= disp_trib[5:0];
  end

  assign final_read = {final_read_valid & final_read_half, final_read_valid & ~final_read_half};

  // The final word of a second cell is parked until the read of the cell
  // ahead, the only other read of its tributary, so that read does not take
  // it. The entry then joins the stored ones.
  always_comb begin
    for (int i = 0; i < FINALS; i++) begin
      stored_next[i] = (final_stored[i] & ~(disp_go & final_match[i]))
                     | (final_load[i] & ~full_second & ~(disp_go & final_new_hit))
                     | (final_load[i] & full_second & disp_go & final_new_same)
                     | (final_parked[i] & disp_go & final_same[i]);
      parked_next[i] = (final_parked[i] & ~(disp_go & final_same[i]))
                     | (final_load[i] & full_second & ~(disp_go & final_new_same));
      pick_next[i]   = disp_go & (final_match[i] | (final_load[i] & final_new_hit));
    end
  end

  assign taken_next = stored_next | parked_next | pick_next | final_pick;

  always_comb begin
    final_count_next = '0;
    for (int i = 0; i < FINALS; i++) begin
      final_count_next = final_count_next + ($clog2(FINALS+1))'(taken_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_stored <= '0;
      final_parked <= '0;
      final_pick   <= '0;
      final_taken  <= '0;
      final_count  <= '0;
    end else begin
      final_stored <= stored_next;
      final_parked <= parked_next;
      final_pick   <= pick_next;
      final_taken  <= taken_next;
      final_count  <= final_count_next;
    end
  end

  // The next state leaves out the reset, whose path from the partition edge
  // is too long for the packer's compares. A registered copy clears their
  // results instead.
  logic               rst_final;

  always_ff @(posedge clk) begin
    rst_final <= rst;
  end

  assign final_valid_next = taken_next;
  assign final_fill       = final_load;
  assign final_clear      = rst_final;

  for (genvar i = 0; i < FINALS; i++) begin : g_final
    logic               entry_clk;
    logic [TRIB_W-1:0]  entry_trib;
    logic [WORD_W-1:0]  entry_data;

    // The entry is read only under its stored flag, so the reset pin stays
    // off the gate
    clock_gate u_final_gate (
      .clk     (clk),
      .enable  (final_load[i]),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_trib <= final_new_trib;
      entry_data <= full_data;
    end

    assign final_trib[i]                  = entry_trib;
    assign final_data[i]                  = entry_data;
    assign final_tribs[TRIB_W*i +: TRIB_W] = entry_trib;
  end

  // --------------------------------------------------------------------------
  // Full-word writes
  // --------------------------------------------------------------------------

  // A final word goes to its position-3 row only while the store is full
  for (genvar b = 0; b < BANKS; b++) begin : g_full
    if (b % 4 == 3) begin : g_final
      assign full_hit[b] = full_valid & (full_bank == 3'(b)) & ~final_room;
    end else begin : g_word
      assign full_hit[b] = full_valid & (full_bank == 3'(b));
    end
  end

  // Free register, whose strobes set the three rows free a cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q_valid <= 1'b0;
    end else begin
      free_q_valid <= disp_go;
    end
  end

  always_ff @(posedge clk) begin
    free_q_half <= disp_half;
    for (int k = 0; k < 3; k++) begin
      free_q_row[k] <= disp_addr[k];
    end
  end

  // --------------------------------------------------------------------------
  // Bank access and write buffers
  // --------------------------------------------------------------------------

  // Order on each bank: a read (residue or dispatch), then the buffered writes,
  // oldest first. A new write that finds the bank taken or the buffer in use
  // joins the buffer. A read never waits, and the packer holds back in its
  // stage 1 any write that could find the buffer full behind a read.
  logic [5:0]         read_row_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int DEPTH = (b % 4 == 3) ? DEPTH3 : DEPTH012;
    localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic                res_hit;
    logic                new_write;
    logic                write_sure;
    logic                write_maybe;
    logic [5:0]          new_row;
    logic [WORD_W-1:0]   new_data;
    logic                disp_read;
    logic                res_read;
    logic [5:0]          disp_row;
    logic                push;
    logic                pop;
    logic [LEVEL_W-1:0]  count;
    logic [LEVEL_W-1:0]  count_next;
    logic [PTR_W-1:0]    write_slot;
    logic [PTR_W-1:0]    read_slot;
    logic [5:0]          slot_row  [DEPTH];
    logic [WORD_W-1:0]   slot_data [DEPTH];
    logic [DEPTH-1:0]    slot_held;
    logic [DEPTH-1:0]    slot_hit;
    logic [DEPTH-1:0]    slot_take;
    logic [PTR_W:0]      slot_age  [DEPTH];
    logic [PTR_W+1:0]    slot_span [DEPTH];

    // While the buffer is busy the packer has no choice of home for a
    // residue of this half, so its write here is exactly must_valid
    if (b % 4 == 3) begin : g_pos3
      assign res_hit     = res_valid & (res_half == b[2]);
      assign res_read    = read_valid & (read_half == b[2]);
      assign disp_read   = final_read_valid & (final_read_half == b[2]);
      assign disp_row    = final_read_row;
      assign new_row     = full_hit[b] ? full_row : res_row;
      assign new_data    = full_hit[b] ? full_data : res_data;
      assign write_sure  = full_hit[b] | (must_valid & (must_half == b[2]));
      assign write_maybe = full_hit[b] | res_offer[b / 4];
    end else begin : g_pos012
      assign res_hit     = 1'b0;
      assign res_read    = 1'b0;
      assign disp_read   = disp_go & (disp_half == b[2]);
      assign disp_row    = disp_addr[b % 4];
      assign new_row     = full_row;
      assign new_data    = full_data;
      assign write_sure  = full_hit[b];
      assign write_maybe = full_hit[b];
    end

    assign bank_disp[b] = disp_read;
    assign new_write    = full_hit[b] | res_hit;
    assign push         = new_write & (res_read | disp_read | busy[b]);
    assign pop          = busy[b] & ~res_read & ~disp_read;

    always_comb begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = new_row;
      if (res_read) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = read_row;
      end else if (disp_read) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = disp_row;
      end else if (busy[b]) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = slot_row[read_slot];
      end else if (new_write) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end
    end

    // Write data is selected by the buffer state alone
    assign bank_wdata[b] = busy[b] ? slot_data[read_slot] : new_data;

    assign count_next = count + LEVEL_W'(push) - LEVEL_W'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign busy[b]                              = (count != '0);
    assign buffer_level[LEVEL_W*b +: LEVEL_W] = count;

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (~rst & push & ~pop & (count == LEVEL_W'(DEPTH))) begin
        $error("cell_asm: write buffer of bank %0d overflows", b);
      end
      if (~rst & res_read & disp_read) begin
        $error("cell_asm: residue read meets the final-word read of a dispatch on bank %0d", b);
      end
    end
`endif

    // Buffer slots in a ring
    // The slots do not move. A new write lands in the write slot and the
    // oldest entry is the read slot. A slot's gate opens for any write that
    // may come while the buffer is empty, which is harmless because that slot
    // is free, and only for a sure write while it is busy. A full buffer
    // takes a write only together with a drain, into the entry being
    // drained, because its write slot is then the read slot.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot <= '0;
        read_slot  <= '0;
      end else begin
        if (push) begin
          write_slot <= (write_slot == PTR_W'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
        end
        if (pop) begin
          read_slot <= (read_slot == PTR_W'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
        end
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic               load;
      logic               slot_clk;
      logic [5:0]         row;
      logic [WORD_W-1:0]  data;

      assign load = (write_slot == PTR_W'(k)) & (busy[b] ? write_sure : write_maybe);

      clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (load),
        .reset   (1'b0),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row  <= new_row;
        data <= new_data;
      end

      // Age from the oldest entry, 0 for the read slot
      assign slot_span[k] = (PTR_W+2)'(k + DEPTH) - (PTR_W+2)'(read_slot);
      assign slot_age[k]  = (slot_span[k] >= (PTR_W+2)'(DEPTH)) ? (PTR_W+1)'(slot_span[k] - (PTR_W+2)'(DEPTH))
                                                                : (PTR_W+1)'(slot_span[k]);
      assign slot_held[k] = (LEVEL_W'(slot_age[k]) < count);
      assign slot_row[k]  = row;
      assign slot_data[k] = data;
    end

    // Read row, kept to find a buffered write for the same row
    always_ff @(posedge clk) begin
      read_row_q[b] <= bank_addr[b];
    end

    // A write that met the read waits in the buffer and is newer than the
    // bank. The youngest entry wins when several hold the row.
    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        slot_hit[k] = slot_held[k] & (slot_row[k] == read_row_q[b]);
      end
      for (int k = 0; k < DEPTH; k++) begin
        slot_take[k] = slot_hit[k];
        for (int j = 0; j < DEPTH; j++) begin
          if ((j != k) && slot_hit[j] && (slot_age[j] > slot_age[k])) begin
            slot_take[k] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      buffer_word[b] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        buffer_word[b] = buffer_word[b] | ({WORD_W{slot_take[k]}} & slot_data[k]);
      end
    end

    assign take_memory[b] = (slot_hit == '0);
  end

  // --------------------------------------------------------------------------
  // Residue read
  // --------------------------------------------------------------------------

  logic               read_half_q;

  always_ff @(posedge clk) begin
    read_half_q <= read_half;
  end

  // The packer's old residue takes the bank output or a buffered write
  // through one AND-OR level. The selects come from flops and settle during
  // the macro read.
  always_comb begin
    read_data = '0;
    for (int h = 0; h < 2; h++) begin
      read_data = read_data
                | ({WORD_W{(read_half_q == h[0]) & take_memory[4*h+3]}} & bank_rdata[4*h+3])
                | ({WORD_W{(read_half_q == h[0])}} & buffer_word[4*h+3]);
    end
  end

  // --------------------------------------------------------------------------
  // Cell read
  // --------------------------------------------------------------------------

  // Bank output registers
  // Each bank that a dispatch read registers its word at the macro in the
  // cycle after the read, so the macro drives no select or long wire. A
  // buffered write of the row replaces the macro word there, by a select
  // from flops. A register holds zero unless it carries the word read in the
  // cycle before, so the two halves merge in a plain OR. The position-3
  // banks are read a cycle after the others, and their words arrive a cycle
  // later.
  logic [BANKS-1:0]   disp_read_q;
  logic [BANKS-1:0]   word_held;
  logic [WORD_W-1:0]  bank_word [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_read_q <= '0;
      word_held   <= '0;
    end else begin
      disp_read_q <= bank_disp;
      word_held   <= disp_read_q;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reg
    logic               word_clk;
    logic               rst_q;
    logic               use_memory;
    logic               use_buffer;
    logic [WORD_W-1:0]  word_q;

    // The gate opens in reset, which clears the register. It takes a reset
    // copy registered beside it, because the reset pin arrives too late for a
    // gate enable. The extra edge after the release loads zero, because
    // disp_read_q is still clear then.
    always_ff @(posedge clk) begin
      rst_q <= rst;
    end

    assign use_memory = ~rst & disp_read_q[b] & take_memory[b];
    assign use_buffer = ~rst & disp_read_q[b];

    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (disp_read_q[b] | word_held[b]),
      .reset   (rst_q),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= ({WORD_W{use_memory}} & bank_rdata[b])
              | ({WORD_W{use_buffer}} & buffer_word[b]);
    end

    assign bank_word[b] = word_q;
  end

  // Cell merge, words 0 to 2 two cycles after the read and the final word
  // three cycles after it
  // The words leave in bank order, and the serializer undoes the rotation. A
  // final word from the store finds both position-3 registers at zero.
  logic [FINALS-1:0]  final_pick_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_pick_q  <= '0;
      final_pick_q2 <= '0;
    end else begin
      final_pick_q  <= final_pick;
      final_pick_q2 <= final_pick_q;
    end
  end

  logic [WORD_W-1:0]  cell_word [CELL_WORDS];

  always_comb begin
    for (int k = 0; k < CELL_WORDS; k++) begin
      cell_word[k] = bank_word[k] | bank_word[4+k];
    end
    for (int i = 0; i < FINALS; i++) begin
      cell_word[3] = cell_word[3] | ({WORD_W{final_pick_q2[i]}} & final_data[i]);
    end
  end

  assign cell_data = {cell_word[3], cell_word[2], cell_word[1], cell_word[0]};

  // --------------------------------------------------------------------------
  // Assembly banks
  // --------------------------------------------------------------------------

  sram_64x256 u_asm_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_64x256 u_asm_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_64x256 u_asm_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_64x256 u_asm_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_64x256 u_asm_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_64x256 u_asm_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_64x256 u_asm_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_64x256 u_asm_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

endmodule
