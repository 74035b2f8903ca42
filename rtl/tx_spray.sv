// ----------------------------------------------------------------------------
// tx_spray.sv    queue head, plane calendar, credits, dispatch and serializers
// ----------------------------------------------------------------------------

module tx_spray
  import sar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Register bus
  input  logic                          rb_req,
  input  logic                          rb_we,
  input  logic [15:0]                   rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                    rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          rb_ack,
  output logic [31:0]                   rb_rdata,
  output logic                          rb_err,

  // Link state and returned credits
  input  logic [PLANES-1:0]             link_up,
  input  logic [PLANES-1:0]             credit_pulse,

  // Dispatch queue entries, {rows, tributary}
  input  logic                          head_push,
  input  logic [QUEUE_W-1:0]            head_push_entry,
  input  logic                          head_fill,
  input  logic [QUEUE_W-1:0]            head_fill_entry,

  // Dispatch read
  output logic [TRIB_W-1:0]             disp_trib,
  output logic [17:0]                   disp_rows,
  output logic [1:0]                    disp_rot,
  output logic                          disp_go,
  input  logic [CELL_WORDS*WORD_W-1:0]  cell_data,
  input  logic [63:0]                   header,

  // Beats to the plane repeaters
  output logic [PLANES-1:0]             beat_valid,
  output logic [PLANES-1:0]             beat_sof,
  output logic [PLANES*BEAT_W-1:0]      beat_data,
  output logic [PLANES-1:0]             cnt_tx_cell
);

  localparam int ENTRIES = 32;
  localparam int PAYLOAD = CELL_WORDS * WORD_W;

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic                access;
  logic                write;
  logic                hit_ctrl;
  logic                hit_cal;
  logic [4:0]          cal_index;
  logic                switch_req;
  logic                switch_now;
  logic                page;

  logic [1:0]          cal_plane [ENTRIES];
  logic [ENTRIES-1:0]  cal_valid;

  assign access    = rb_req & ~rb_ack;
  assign write     = access & rb_we;
  assign hit_ctrl  = (rb_addr == REG_TX_CAL_CTRL);
  assign hit_cal   = (rb_addr[15:8] == REG_TX_CAL[15:8]) & (rb_addr[1:0] == 2'b00)
                   & (rb_addr[7:2] >= 6'd16) & (rb_addr[7:2] < 6'd48);
  assign cal_index = 5'(rb_addr[7:2] - 6'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;
    end else begin
      rb_ack <= access;
      if (access) begin
        rb_err <= ~hit_ctrl & ~hit_cal;
      end
    end
  end

  // Read data is taken only with the acknowledge, so it has no reset
  always_ff @(posedge clk) begin
    if (access) begin
      rb_rdata <= 32'd0;
      if (hit_ctrl) begin
        rb_rdata[0] <= page;
        rb_rdata[4] <= switch_req;
      end else if (hit_cal) begin
        rb_rdata[1:0] <= cal_plane[cal_index];
        rb_rdata[4]   <= cal_valid[cal_index];
      end
    end
  end

  // Calendar pages
  always_ff @(posedge clk) begin
    if (rst) begin
      cal_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        cal_plane[e] <= 2'd0;
      end
    end else if (write & hit_cal) begin
      cal_plane[cal_index] <= rb_wdata[1:0];
      cal_valid[cal_index] <= rb_wdata[4];
    end
  end

  // A request written while one is pending, or in the cycle the switch is
  // taken, is the same request.
  always_ff @(posedge clk) begin
    if (rst) begin
      switch_req <= 1'b0;
    end else begin
      switch_req <= (switch_req | (write & hit_ctrl & rb_wdata[4])) & ~switch_now;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch queue head
  // --------------------------------------------------------------------------

  // The oldest entries of the queue wait here beside the grant, so that the
  // grant, the pop and the head update stay local. cell_header sends entries
  // in queue order and learns of each pop from disp_go a cycle later. It
  // counts an entry as held until then, so these registers never overflow.
  logic [QUEUE_HEADS-1:0] head_valid;
  logic [QUEUE_W-1:0]     head_entry [QUEUE_HEADS];
  logic [QUEUE_HEADS-1:0] head_kept;
  logic [QUEUE_HEADS-1:0] head_load;
  logic                   head_in_valid;
  logic [QUEUE_W-1:0]     head_in;
  logic                   queue_valid;
  logic [QUEUE_W-1:0]     queue_entry;
  logic [TRIB_W-1:0]      queue_trib;
  logic                   pop_head;
  logic                   grant;

  // A push reaches the heads only when nothing is queued ahead of it, so
  // with the heads empty it can be granted at once and stored nowhere
  assign queue_valid   = head_valid[0] | head_push;
  assign queue_entry   = head_valid[0] ? head_entry[0] : head_push_entry;
  assign queue_trib    = queue_entry[TRIB_W-1:0];
  assign pop_head      = grant & head_valid[0];
  assign head_in_valid = head_fill | (head_push & (head_valid[0] | ~grant));
  assign head_in       = head_fill ? head_fill_entry : head_push_entry;
  assign head_kept     = pop_head ? (head_valid >> 1) : head_valid;

  // An entry joins at the first free register after the pop
  assign head_load = {QUEUE_HEADS{head_in_valid}} & ~head_kept & {head_kept[QUEUE_HEADS-2:0], 1'b1};

  for (genvar k = 0; k < QUEUE_HEADS - 1; k++) begin : g_head
    always_ff @(posedge clk) begin
      if (head_load[k]) begin
        head_entry[k] <= head_in;
      end else if (pop_head) begin
        head_entry[k] <= head_entry[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load[QUEUE_HEADS-1]) begin
      head_entry[QUEUE_HEADS-1] <= head_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      head_valid <= head_kept | head_load;
    end
  end

`ifndef SYNTHESIS
  // Queue order and head room
  logic [QUEUE_W-1:0]     head_model [$];
  logic [QUEUE_W-1:0]     head_oldest;

  always @(posedge clk) begin
    if (rst) begin
      head_model.delete();
    end else begin
      if (head_push & head_fill) begin
        $error("tx_spray: a push and a fill reach the queue head in one cycle");
      end
      if (head_in_valid & (&head_kept)) begin
        $error("tx_spray: entry of tributary %0d finds the queue head full", head_in[TRIB_W-1:0]);
      end
      if (head_push | head_fill) begin
        head_model.push_back(head_in);
      end
      if (grant) begin
        if (head_model.size() == 0) begin
          $error("tx_spray: grant of tributary %0d with no entry sent", queue_trib);
        end else begin
          head_oldest = head_model.pop_front();
          if (head_oldest != queue_entry) begin
            $error("tx_spray: grant of tributary %0d out of queue order, %0d is oldest",
                   queue_trib, head_oldest[TRIB_W-1:0]);
          end
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Calendar walk and grant
  // --------------------------------------------------------------------------

  logic [3:0]          pointer;
  logic [4:0]          entry;
  logic                entry_valid;
  logic [1:0]          entry_plane;
  logic [3:0]          credit [PLANES];
  logic [3:0]          hold   [PLANES];
  logic [1:0]          disp_plane;
  logic                disp_valid;
  logic                plane_free;
  logic                has_credit;
  logic                spaced;
  logic                advance;
  logic                waiting;

  assign entry       = {page, pointer};
  assign entry_valid = cal_valid[entry];
  assign entry_plane = cal_plane[entry];
  assign has_credit  = (credit[entry_plane] != 4'd0);
  assign plane_free  = (hold[entry_plane] == 4'd0) & ~(disp_valid & (disp_plane == entry_plane));
  assign grant       = entry_valid & queue_valid & has_credit & plane_free & spaced;
  assign advance     = ~entry_valid | grant;
  assign waiting     = entry_valid & ~grant & (~has_credit | ~queue_valid);
  assign switch_now  = switch_req & (advance | waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      page    <= 1'b0;
      pointer <= 4'd0;
    end else if (switch_now) begin
      page    <= ~page;
      pointer <= 4'd0;
    end else if (advance) begin
      pointer <= pointer + 1'b1;
    end
  end

  // Two cells of one tributary are read at least three cycles apart, as
  // when the second is pushed after the first one's read. Only a second cell
  // of the packer can meet the first in the dispatch register or a cycle
  // after its read.
  logic                read_valid;
  logic [TRIB_W-1:0]   read_trib;
  logic [1:0]          read_plane;
  logic [1:0]          read_rot;

  assign spaced = ~(disp_valid & (queue_trib == disp_trib)) & ~(read_valid & (queue_trib == read_trib));

  // Dispatch register, one cell between grant and read
  // The memories give the dispatch read priority, so a granted cell is read
  // in the next cycle and the grant never waits for them.
  assign disp_go = disp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= grant;
    end
  end

`ifndef SYNTHESIS
  // A cell waits in the dispatch register for one cycle at most
  logic                disp_waited;

  always @(posedge clk) begin
    if (rst) begin
      disp_waited <= 1'b0;
    end else begin
      disp_waited <= disp_valid & ~disp_go;
      if (disp_valid & ~disp_go & disp_waited) begin
        $error("tx_spray: dispatch of tributary %0d not read after two cycles", disp_trib);
      end
    end
  end
`endif

  // The rotation of the tributary's rows, t mod 3, travels with the cell.
  // The register loads in every cycle and is read only under disp_valid, so
  // the grant reaches its valid flop alone and not 29 load enables.
  always_ff @(posedge clk) begin
    disp_trib  <= queue_trib;
    disp_rows  <= queue_entry[QUEUE_W-1:TRIB_W];
    disp_rot   <= 2'(queue_trib % 7'd3);
    disp_plane <= entry_plane;
  end

  // Credits, one per cell, none while the link is down
  for (genvar p = 0; p < PLANES; p++) begin : g_credit
    logic                take;

    assign take = grant & (entry_plane == 2'(p));

    always_ff @(posedge clk) begin
      if (rst | ~link_up[p]) begin
        credit[p] <= 4'd0;
      end else if (credit_pulse[p] & ~take) begin
        if (credit[p] != 4'd15) begin
          credit[p] <= credit[p] + 1'b1;
        end
      end else if (~credit_pulse[p] & take) begin
        credit[p] <= credit[p] - 1'b1;
      end
    end

    // Cycles until the plane's next cell may be read
    always_ff @(posedge clk) begin
      if (rst) begin
        hold[p] <= 4'd0;
      end else if (disp_go & (disp_plane == 2'(p))) begin
        hold[p] <= 4'd15;
      end else if (hold[p] != 4'd0) begin
        hold[p] <= hold[p] - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serializers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= disp_go;
    end
  end

  always_ff @(posedge clk) begin
    read_plane <= disp_plane;
    read_rot   <= disp_rot;
    read_trib  <= disp_trib;
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic                read_here;
    logic                load;
    logic                cell_clk;
    logic                final_clk;
    logic [PAYLOAD-1:0]  payload;
    logic [3*WORD_W-1:0] payload_words;
    logic [WORD_W-1:0]   payload_final;
    logic [1:0]          rot;
    logic [4:0]          beat;
    logic [3:0]          index;
    logic [1:0]          slot;
    logic                out_valid;
    logic                out_sof;
    logic [BEAT_W-1:0]   out_data;
    logic [BEAT_W-1:0]   first_data;

    assign read_here = read_valid & (read_plane == 2'(p));
    assign load      = read_here & link_up[p];

    // Header and rotation in the cycle after the read, the cell a cycle later,
    // when cell_asm has registered it at the macros
    always_ff @(posedge clk) begin
      if (load) begin
        rot <= read_rot;
      end
    end

    // The cycle of the header beat (out_sof) loads words 0 to 2 and the next
    // cycle the final word, which cell_asm reads a cycle after the others.
    // The buffer is read only while a cell is sent, so its gates take no
    // reset.
    clock_gate u_cell_gate (
      .clk     (clk),
      .enable  (out_sof),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (cell_clk)
    );

    clock_gate u_final_gate (
      .clk     (clk),
      .enable  (beat == 5'd2),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (final_clk)
    );

    // The cell arrives in bank order. Word w of 0 to 2 sits in slot
    // (w + t) mod 3 and the final word in slot 3.
    always_ff @(posedge cell_clk) begin
      payload_words <= cell_data[0 +: 3*WORD_W];
    end

    always_ff @(posedge final_clk) begin
      payload_final <= cell_data[3*WORD_W +: WORD_W];
    end

    assign payload = {payload_final, payload_words};

    assign index = 4'(beat - 5'd1);

    always_comb begin
      case ({index[3:2], rot})
        4'b00_00, 4'b01_10, 4'b10_01: slot = 2'd0;
        4'b00_01, 4'b01_00, 4'b10_10: slot = 2'd1;
        4'b00_10, 4'b01_01, 4'b10_00: slot = 2'd2;
        default:                      slot = 2'd3;
      endcase
    end

    // The first payload beat is word 0's low beat, from slot t mod 3 of the
    // cell being loaded
    always_comb begin
      case (rot)
        2'd1:    first_data = cell_data[WORD_W*1 +: BEAT_W];
        2'd2:    first_data = cell_data[WORD_W*2 +: BEAT_W];
        default: first_data = cell_data[WORD_W*0 +: BEAT_W];
      endcase
    end

    // Header beat, then 16 payload beats from the lowest byte up. A link that
    // goes down ends the cell at once.
    always_ff @(posedge clk) begin
      if (rst | ~link_up[p]) begin
        beat      <= 5'd0;
        out_valid <= 1'b0;
        out_sof   <= 1'b0;
      end else if (load) begin
        beat      <= 5'd1;
        out_valid <= 1'b1;
        out_sof   <= 1'b1;
      end else if (beat != 5'd0) begin
        beat      <= (beat == 5'd16) ? 5'd0 : beat + 1'b1;
        out_valid <= 1'b1;
        out_sof   <= 1'b0;
      end else begin
        out_valid <= 1'b0;
        out_sof   <= 1'b0;
      end
    end

    // The gate and the data select leave out link_up, which comes late from
    // the pin. A read for a plane whose link is down then loads its header
    // beat, which is sent with valid low.
    logic                beat_clk;

    clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (read_here | (beat != 5'd0)),
      .reset   (1'b0),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (read_here) begin
        out_data <= header;
      end else if (out_sof) begin
        out_data <= first_data;
      end else begin
        out_data <= payload[BEAT_W*{slot, index[1:0]} +: BEAT_W];
      end
    end

    assign beat_valid[p]                 = out_valid;
    assign beat_sof[p]                   = out_sof;
    assign beat_data[BEAT_W*p +: BEAT_W] = out_data;
    assign cnt_tx_cell[p]                = out_valid & out_sof;
  end

endmodule
