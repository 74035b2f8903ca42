// ----------------------------------------------------------------------------
// ing_port.sv    ingress client port flops and skid buffer
// ----------------------------------------------------------------------------

module ing_port
  import sar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Client port
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [TRIB_W-1:0]      ing_trib,
  input  logic [5:0]             ing_bytes,
  input  logic [WORD_W-1:0]      ing_data,

  // Low bits of the time base, two cycles behind tbase_time
  input  logic [HDR_TIME_W-1:0]  time_ing,

  // Word to the packer
  output logic                   word_valid,
  output logic [TRIB_W-1:0]      word_trib,
  output logic [1:0]             word_mod3,
  output logic [5:0]             word_bytes,
  output logic [WORD_W-1:0]      word_data,
  output logic [HDR_TIME_W-1:0]  word_time,
  output logic                   word_time_late,
  input  logic                   word_take
);

  // --------------------------------------------------------------------------
  // Port flops
  // --------------------------------------------------------------------------

  logic                   port_valid;
  logic [TRIB_W-1:0]      port_trib;
  logic [1:0]             port_mod3;
  logic [5:0]             port_bytes;
  logic [WORD_W-1:0]      port_data;
  logic                   port_load;
  logic                   port_clk;
  logic                   ready_q;

  assign port_load = ing_valid & ing_ready;

  // The port flops load in every cycle in which ready is high, so their gate
  // follows the ready flop and not ing_valid, which arrives late from the
  // pin. A word is taken only with port_valid.
  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (ready_q),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  // The tributary number mod 3 sets the packer's bank rotation. It is formed
  // here from the pin, so that the packer registers it through a select
  // only, not through a divider behind the tributary's wide fan-out.
  always_ff @(posedge port_clk) begin
    port_trib  <= ing_trib;
    port_mod3  <= 2'(ing_trib % 7'd3);
    port_bytes <= ing_bytes;
    port_data  <= ing_data;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   push;
  logic                   pop;
  logic [1:0]             slot;

  // A word taken straight from the port flops does not go through the buffer
  assign pop        = (count != 2'd0) & word_take;
  assign push       = port_valid & ~((count == 2'd0) & word_take);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign slot       = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Entry 0 is the head, and each entry moves down one place on a pop. The
  // data selects use the count alone, so the late take reaches only the
  // gates.
  logic [2:0]             fresh;
  logic [2:0]             shift;
  logic [2:0]             entry_timed;
  logic [2:0]             held_above;
  logic [2:0]             timed_above;

  logic [TRIB_W-1:0]      entry_trib  [4];
  logic [1:0]             entry_mod3  [4];
  logic [5:0]             entry_bytes [4];
  logic [WORD_W-1:0]      entry_data  [4];
  logic [HDR_TIME_W-1:0]  entry_time  [4];

  assign fresh = {push & (slot == 2'd2), push & (slot == 2'd1), push & (slot == 2'd0)};
  assign shift = {1'b0, pop & (count == 2'd3), pop};

  // Arrival time
  // A word enters the buffer one cycle after its handshake, and time_ing shows
  // the handshake cycle's time base one cycle later again, so each entry takes
  // its time in the cycle after it was written. An entry moving down takes
  // the time of the entry above, or time_ing while that entry is not yet
  // timed. An entry is never timed while an older one is not, so no select
  // depends on the take.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_timed <= 3'b000;
    end else begin
      entry_timed <= ~fresh;
    end
  end

  // No entry above the top one
  assign held_above     = {1'b0, count == 2'd3, count[1]};
  assign timed_above    = {1'b0, entry_timed[2:1]};
  assign entry_trib[3]  = '0;
  assign entry_mod3[3]  = '0;
  assign entry_bytes[3] = '0;
  assign entry_data[3]  = '0;
  assign entry_time[3]  = '0;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic                   word_clk;
    logic                   time_clk;
    logic [TRIB_W-1:0]      trib;
    logic [1:0]             mod3;
    logic [5:0]             bytes;
    logic [WORD_W-1:0]      data;
    logic [HDR_TIME_W-1:0]  arrival;

    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (fresh[i] | shift[i]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    clock_gate u_time_gate (
      .clk     (clk),
      .enable  ((shift[i] | ~entry_timed[i]) & ~fresh[i]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (time_clk)
    );

    always_ff @(posedge word_clk) begin
      if (held_above[i]) begin
        trib  <= entry_trib[i + 1];
        mod3  <= entry_mod3[i + 1];
        bytes <= entry_bytes[i + 1];
        data  <= entry_data[i + 1];
      end else begin
        trib  <= port_trib;
        mod3  <= port_mod3;
        bytes <= port_bytes;
        data  <= port_data;
      end
    end

    always_ff @(posedge time_clk) begin
      arrival <= (held_above[i] & timed_above[i]) ? entry_time[i + 1] : time_ing;
    end

    assign entry_trib[i]  = trib;
    assign entry_mod3[i]  = mod3;
    assign entry_bytes[i] = bytes;
    assign entry_data[i]  = data;
    assign entry_time[i]  = arrival;
  end

  // --------------------------------------------------------------------------
  // Head of line
  // --------------------------------------------------------------------------

  // The packer reads its tables with the tributary first, so its select
  // comes from a flop of its own and not from the count with its fan-out
  logic                   head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
    end
  end

  assign word_valid = head_valid | port_valid;
  assign word_trib  = head_valid ? entry_trib[0] : port_trib;
  assign word_mod3  = head_valid ? entry_mod3[0] : port_mod3;
  assign word_bytes = head_valid ? entry_bytes[0] : port_bytes;

  always_comb begin
    if (count != 2'd0) begin
      word_data      = entry_data[0];
      word_time      = entry_timed[0] ? entry_time[0] : time_ing;
      word_time_late = 1'b0;
    end else begin
      word_data      = port_data;
      word_time      = time_ing;
      word_time_late = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is decided from flops alone and not from the take, which arrives
  // late from the packer. It stays high while the buffered words, the word
  // in the port flops and a handshake in this cycle leave room for one more,
  // because a word admitted now can meet three cycles without a take.
  logic                   room;

  always_comb begin
    case (count)
      2'd0:    room = 1'b1;
      2'd1:    room = ~(port_valid & ready_q);
      2'd2:    room = ~(port_valid | ready_q);
      default: room = 1'b0;
    endcase
  end

  // The flop clears only at an edge, and the reset arrives asynchronously,
  // so the gate keeps a word offered between the fall of rst_n and the next
  // edge from being transferred
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room;
    end
  end

  assign ing_ready = ready_q & ~rst;

endmodule
