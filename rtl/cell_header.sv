// ----------------------------------------------------------------------------
// cell_header.sv    cell headers, ingress registers and dispatch queue
// ----------------------------------------------------------------------------

module cell_header
  import sar_pkg::*;
#(
  parameter int CTX_SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Register bus
  input  logic                   rb_req,
  input  logic                   rb_we,
  input  logic [15:0]            rb_addr,
  input  logic [31:0]            rb_wdata,
  output logic                   rb_ack,
  output logic [31:0]            rb_rdata,
  output logic                   rb_err,

  // Tributary enables to the packer
  output logic [TRIBS-1:0]       trib_enable,

  // Finished cells from the packer, level-1 reads in stage 1
  input  logic [3:0]             table_index,
  input  logic                   done_valid,
  input  logic [TRIB_W-1:0]      done_trib,
  input  logic [HDR_TIME_W-1:0]  done_time,
  input  logic                   header_held,
  output logic                   held_full,
  input  logic [17:0]            map_rows,

  // Dispatch queue, entries to the heads in tx_spray
  output logic                   queue_busy,
  output logic                   head_push,
  output logic [QUEUE_W-1:0]     head_push_entry,
  output logic                   head_fill,
  output logic [QUEUE_W-1:0]     head_fill_entry,

  // Header read at dispatch
  input  logic                   disp_go,
  input  logic [TRIB_W-1:0]      disp_trib,
  output logic                   ctx_full,
  output logic                   ctx_near,
  output logic [63:0]            header
);

  localparam int GROUPS    = TRIBS / 16;
  localparam int ENTRY_W   = QUEUE_W;
  localparam int SLOT_W    = $clog2(CTX_SLOTS + 1);

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // An access is taken in cycle A, reads level 1 and registers its decode,
  // then reads level 2 and writes in A + 1, and is acknowledged in A + 2
  logic               access;
  logic               access_q;
  logic               hit_enable;
  logic               hit_dest;
  logic               acc_write;
  logic               acc_enable;
  logic               acc_dest;
  logic [1:0]         acc_word;
  logic [TRIB_W-1:0]  acc_row;
  logic [31:0]        acc_data;

  logic [9:0]         dest [TRIBS];
  logic [9:0]         dest_rb_l1 [GROUPS];

  assign access     = rb_req & ~access_q & ~rb_ack;
  assign hit_enable = (rb_addr[15:4] == REG_ING_ENABLE[15:4]) & (rb_addr[1:0] == 2'b00);
  assign hit_dest   = (rb_addr[15:9] == REG_ING_DEST[15:9]) & (rb_addr[1:0] == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      rb_ack   <= 1'b0;
      rb_err   <= 1'b0;
    end else begin
      access_q <= access;
      rb_ack   <= access_q;
      if (access) begin
        rb_err <= ~hit_enable & ~hit_dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write  <= 1'b0;
      acc_enable <= 1'b0;
      acc_dest   <= 1'b0;
    end else begin
      acc_write  <= access & rb_we;
      acc_enable <= access & hit_enable;
      acc_dest   <= access & hit_dest;
    end
  end

  // Decode and write data are held only for the cycle after the access
  always_ff @(posedge clk) begin
    if (access) begin
      acc_word <= rb_addr[3:2];
      acc_row  <= rb_addr[8:2];
      acc_data <= rb_wdata;
      for (int g = 0; g < GROUPS; g++) begin
        dest_rb_l1[g] <= dest[{3'(g), rb_addr[5:2]}];
      end
    end
  end

  // Read data is taken only with the acknowledge, so it has no reset
  always_ff @(posedge clk) begin
    if (access_q) begin
      rb_rdata <= 32'd0;
      if (acc_enable) begin
        rb_rdata <= trib_enable[32*acc_word +: 32];
      end else if (acc_dest) begin
        rb_rdata[6:0]  <= dest_rb_l1[acc_row[6:4]][6:0];
        rb_rdata[10:8] <= dest_rb_l1[acc_row[6:4]][9:7];
      end
    end
  end

  // ING_ENABLE, one clock gate per 32-bit word
  logic [31:0]        enable_next;

  assign enable_next = rst ? 32'd0 : acc_data;

  for (genvar w = 0; w < TRIBS / 32; w++) begin : g_enable
    logic               word_clk;
    logic [31:0]        bits;

    clock_gate u_enable_gate (
      .clk     (clk),
      .enable  (acc_write & acc_enable & (acc_word == 2'(w))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bits <= enable_next;
    end

    assign trib_enable[32*w +: 32] = bits;
  end

  // ING_DEST, one clock gate per tributary, slice in bits 9:7
  logic [9:0]         dest_next;

  assign dest_next = rst ? 10'd0 : {acc_data[10:8], acc_data[6:0]};

  for (genvar t = 0; t < TRIBS; t++) begin : g_dest
    logic               entry_clk;
    logic [9:0]         value;

    clock_gate u_dest_gate (
      .clk     (clk),
      .enable  (acc_write & acc_dest & (acc_row == 7'(t))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= dest_next;
    end

    assign dest[t] = value;
  end

  // --------------------------------------------------------------------------
  // Sequence numbers and header build
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]   seq [TRIBS];
  logic [SEQ_W-1:0]   seq_next;
  logic [9:0]         dest_l1 [GROUPS];
  logic [SEQ_W-1:0]   seq_l1  [GROUPS];
  logic               hdr_valid;
  logic [TRIB_W-1:0]  hdr_trib;
  logic [63:0]        hdr_data;

  // Level 1 in the packer's stage 1, in every cycle so that a waiting word
  // sees a row written while it waits
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      dest_l1[g] <= dest[{3'(g), table_index}];
      seq_l1[g]  <= seq[{3'(g), table_index}];
    end
  end

  // The incremented number is written back from the header register. A
  // tributary finishes at most one cell in four cycles, so no header reads a
  // number that is still being written.
  assign seq_next = rst ? '0 : hdr_data[HDR_SEQ_LSB +: SEQ_W] + 1'b1;

  for (genvar t = 0; t < TRIBS; t++) begin : g_seq
    logic               entry_clk;
    logic [SEQ_W-1:0]   number;

    clock_gate u_seq_gate (
      .clk     (clk),
      .enable  (hdr_valid & (hdr_trib == 7'(t))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      number <= seq_next;
    end

    assign seq[t] = number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= done_valid;
    end
  end

  logic               hdr_clk;

  clock_gate u_hdr_gate (
    .clk     (clk),
    .enable  (done_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_trib <= done_trib;
    hdr_data <= {dest_l1[done_trib[6:4]], seq_l1[done_trib[6:4]], done_time};
  end

  // --------------------------------------------------------------------------
  // Dispatch queue
  // --------------------------------------------------------------------------

  // Every finished cell holds three assembly rows until its read, so at most
  // 128 are finished at once and 128 entries never fill. The oldest entries
  // wait in the head registers of tx_spray, refilled through a two-level
  // read that runs ahead of them.
  logic                 push_valid;
  logic [ENTRY_W-1:0]   push_entry;
  logic                 push_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= done_valid;
    end
  end

  clock_gate u_push_gate (
    .clk     (clk),
    .enable  (done_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_entry <= {map_rows, done_trib};
  end

  logic [ENTRY_W-1:0]   queue_mem [TRIBS];
  logic [TRIB_W-1:0]    write_ptr;
  logic [TRIB_W-1:0]    read_ptr;
  logic [TRIB_W:0]      stored;
  logic                 fetch_valid;
  logic [2:0]           fetch_group;
  logic [ENTRY_W-1:0]   fetch_l1 [GROUPS];
  logic [2:0]           head_count;

  logic                 empty;
  logic                 to_head;
  logic                 to_array;
  logic                 fetch;

  // A grant in tx_spray is seen here only as disp_go a cycle later, so
  // head_count holds an entry from the cycle it is sent until the cycle
  // after its grant. Nothing here waits for the grant of the cycle. The
  // heads hold head_count less disp_go, which the packer's room test takes
  // as queued cells.
  assign empty    = (stored == '0) & ~fetch_valid;
  assign to_head  = push_valid & empty & (head_count < 3'(QUEUE_HEADS));
  assign to_array = push_valid & ~to_head;
  assign fetch    = (stored != '0) & ((head_count + 3'(fetch_valid)) < 3'(QUEUE_HEADS));

  assign queue_busy      = (head_count != 3'(disp_go)) | push_valid | ~empty;
  assign head_push       = to_head;
  assign head_push_entry = push_entry;
  assign head_fill       = fetch_valid;
  assign head_fill_entry = fetch_l1[fetch_group];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      fetch_valid <= 1'b0;
      head_count  <= '0;
    end else begin
      if (to_array) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored      <= stored + (TRIB_W+1)'(to_array) - (TRIB_W+1)'(fetch);
      fetch_valid <= fetch;
      head_count  <= head_count + 3'(to_head | fetch_valid) - 3'(disp_go);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_group <= read_ptr[6:4];
      for (int g = 0; g < GROUPS; g++) begin
        fetch_l1[g] <= queue_mem[{3'(g), read_ptr[3:0]}];
      end
    end
  end

  // Every push is also written to the array entry at the write pointer,
  // which is free because the queue never holds 128 entries besides the
  // push. Only to_array moves the pointer, so a push that goes to the heads
  // leaves a free entry written.
  for (genvar e = 0; e < TRIBS; e++) begin : g_queue
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (push_valid & (write_ptr == 7'(e))),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign queue_mem[e] = value;
  end

`ifndef SYNTHESIS
  // Queue order to the heads, head count and array room
  logic [ENTRY_W-1:0]   queue_model [$];
  logic [ENTRY_W-1:0]   queue_oldest;
  logic [ENTRY_W-1:0]   queue_sent;

  always @(posedge clk) begin
    if (rst) begin
      queue_model.delete();
    end else begin
      if (push_valid) begin
        queue_model.push_back(push_entry);
        if (stored >= (TRIB_W+1)'(TRIBS)) begin
          $error("cell_header: push of tributary %0d finds no free queue entry", push_entry[TRIB_W-1:0]);
        end
      end
      if (head_push | head_fill) begin
        queue_sent = head_fill ? head_fill_entry : head_push_entry;
        if (queue_model.size() == 0) begin
          $error("cell_header: entry of tributary %0d sent to the heads with none pushed", queue_sent[TRIB_W-1:0]);
        end else begin
          queue_oldest = queue_model.pop_front();
          if (queue_oldest != queue_sent) begin
            $error("cell_header: entry of tributary %0d sent out of queue order, %0d is oldest",
                   queue_sent[TRIB_W-1:0], queue_oldest[TRIB_W-1:0]);
          end
        end
      end
      if ((head_count > 3'(QUEUE_HEADS)) | ((head_count == '0) & disp_go)) begin
        $error("cell_header: head count %0d out of range", head_count);
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Ingress context: the header of each finished cell until dispatch
  // --------------------------------------------------------------------------

  // A dispatch whose header has not reached the macro takes it from the
  // header register or a buffer slot, and that header is never written,
  // because only this dispatch reads the row. Only a dispatch of a header
  // already in the macro reads it, and it always gets the macro, so a header
  // arriving in the same cycle must find a free slot.
  logic [CTX_SLOTS-1:0] slot_valid;
  logic [TRIB_W-1:0]    slot_row  [CTX_SLOTS];
  logic [63:0]          slot_data [CTX_SLOTS];
  logic [CTX_SLOTS-1:0] hit_slot;
  logic [CTX_SLOTS-1:0] slot_pick;
  logic [CTX_SLOTS-1:0] slot_free;
  logic [CTX_SLOTS-1:0] slot_keep;
  logic [CTX_SLOTS-1:0] slot_write;
  logic [CTX_SLOTS-1:0] slot_taken;
  logic                 hit_hdr;
  logic                 ctx_read;
  logic                 hdr_live;
  logic                 hdr_write;
  logic                 hdr_keep;
  logic [TRIB_W-1:0]    pick_row;
  logic [63:0]          pick_data;
  logic [63:0]          hit_data;
  logic                 ctx_ce;
  logic                 ctx_we;
  logic [TRIB_W-1:0]    ctx_addr;
  logic [63:0]          ctx_wdata;
  logic [63:0]          ctx_rdata;

  // Held headers
  // The header of a second cell whose cell ahead in the tributary is not yet
  // read waits in one of two registers, because that cell still owns the
  // row. It is open until that read, which the compare then tells apart from
  // the second cell's own, and its dispatch takes it from the register. The
  // packer starts a second cell only while a register is free.
  logic               hdr_held;
  logic [1:0]         held_valid;
  logic [1:0]         held_open;
  logic [1:0]         held_load;
  logic [1:0]         held_same;
  logic [1:0]         hit_held;
  logic [63:0]        held_data [2];
  logic [63:0]        held_hit_data;

  assign hdr_held     = hdr_valid & header_held;
  assign hit_hdr      = hdr_valid & ~header_held & (hdr_trib == disp_trib);
  assign held_load[0] = hdr_held & ~held_valid[0];
  assign held_load[1] = hdr_held & held_valid[0];
  assign held_full    = &held_valid;

  for (genvar k = 0; k < 2; k++) begin : g_held
    logic               held_clk;
    logic [TRIB_W-1:0]  row;
    logic [63:0]        data;

    assign held_same[k] = (row == disp_trib);
    assign hit_held[k]  = held_valid[k] & ~held_open[k] & held_same[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid[k] <= 1'b0;
        held_open[k]  <= 1'b0;
      end else if (held_load[k]) begin
        held_valid[k] <= 1'b1;
        held_open[k]  <= ~(disp_go & (hdr_trib == disp_trib));
      end else begin
        held_valid[k] <= held_valid[k] & ~(disp_go & hit_held[k]);
        held_open[k]  <= held_open[k] & ~(disp_go & held_same[k]);
      end
    end

    clock_gate u_held_gate (
      .clk     (clk),
      .enable  (held_load[k]),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      row  <= hdr_trib;
      data <= hdr_data;
    end

    assign held_data[k] = data;
  end

  assign held_hit_data = ({64{hit_held[0]}} & held_data[0]) | ({64{hit_held[1]}} & held_data[1]);

  for (genvar k = 0; k < CTX_SLOTS; k++) begin : g_hit
    assign hit_slot[k] = slot_valid[k] & (slot_row[k] == disp_trib);
  end

  // The packer holds a finishing word in stage 1 unless the slots leave
  // room for its header and the two ahead of it, which reach the buffer
  // first, even if a dispatch read meets each of them. The packer adds its
  // own stage 2 word to these two levels, so that the late stage 2 flag does
  // not make a round trip through this unit.
  logic [SLOT_W-1:0]    slot_count;
  logic [SLOT_W:0]      slot_claim;

  always_comb begin
    slot_count = '0;
    for (int k = 0; k < CTX_SLOTS; k++) begin
      slot_count = slot_count + SLOT_W'(slot_valid[k]);
    end
  end

  assign slot_claim = (SLOT_W+1)'(slot_count) + (SLOT_W+1)'(hdr_valid);
  assign ctx_full   = (slot_claim >= (SLOT_W+1)'(CTX_SLOTS));
  assign ctx_near   = (slot_claim >= (SLOT_W+1)'(CTX_SLOTS - 1));

  // The lowest valid slot is written in any cycle without a read, and a kept
  // header goes to the lowest empty slot, else to the slot being written.
  // Both are chosen from the valid flags alone.
  always_comb begin
    slot_pick = '0;
    slot_free = '0;
    pick_row  = '0;
    pick_data = '0;
    hit_data  = '0;
    for (int k = CTX_SLOTS - 1; k >= 0; k--) begin
      if (slot_valid[k]) begin
        slot_pick = CTX_SLOTS'(1) << k;
        pick_row  = slot_row[k];
        pick_data = slot_data[k];
      end else begin
        slot_free = CTX_SLOTS'(1) << k;
      end
      if (hit_slot[k]) begin
        hit_data = slot_data[k];
      end
    end
    slot_keep = (slot_free != '0) ? slot_free : slot_pick;
  end

  assign ctx_read   = disp_go & ~hit_hdr & ~(|hit_slot) & ~(|hit_held);
  assign slot_write = slot_pick & {CTX_SLOTS{~ctx_read}};
  assign slot_taken = hit_slot & {CTX_SLOTS{disp_go}};
  assign hdr_live   = hdr_valid & ~hdr_held & ~(disp_go & hit_hdr);
  assign hdr_write  = hdr_live & ~ctx_read & ~(|slot_valid);
  assign hdr_keep   = hdr_live & ~hdr_write;

  // The write data does not depend on the late read, which the macro
  // ignores in a read cycle
  assign ctx_ce    = ctx_read | (|slot_valid) | hdr_live;
  assign ctx_we    = ~ctx_read;
  assign ctx_addr  = ctx_read ? disp_trib : (|slot_valid) ? pick_row : hdr_trib;
  assign ctx_wdata = (|slot_valid) ? pick_data : hdr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_write & ~slot_taken) | (slot_keep & {CTX_SLOTS{hdr_keep}});
    end
  end

  // A header of S3, held or not, always finds a free slot in a read cycle,
  // because the packer's room test counts it. Otherwise the slot that every
  // header loads would be a valid one.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (~rst & hdr_valid & (slot_free == '0) & ctx_read) begin
      $error("cell_header: header of tributary %0d finds the context buffer full", hdr_trib);
    end
  end
`endif

  // Every header is loaded into the slot that would keep it, which is empty
  // or emptied in that cycle, so loading a header that is not kept loses
  // nothing. This keeps the late grant off the gates.
  for (genvar k = 0; k < CTX_SLOTS; k++) begin : g_slot
    logic               slot_clk;
    logic [TRIB_W-1:0]  row;
    logic [63:0]        data;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (hdr_valid & slot_keep[k]),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row  <= hdr_trib;
      data <= hdr_data;
    end

    assign slot_row[k]  = row;
    assign slot_data[k] = data;
  end

  sram_128x64 u_ictx (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  // Header of a dispatch that did not read the macro
  logic               own_valid;
  logic [63:0]        own_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= disp_go & ~ctx_read;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_go & ~ctx_read) begin
      own_data <= hit_hdr ? hdr_data : (|hit_held) ? held_hit_data : hit_data;
    end
  end

  // The header goes straight to the serializers in the cycle after the read
  assign header = own_valid ? own_data : ctx_rdata;

endmodule
