// ----------------------------------------------------------------------------
// sar_plane_model.sv    four fabric planes looped from transmit to receive
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sar_plane_model (
  input  logic         clk,
  input  logic [3:0]   fab_tx_valid,
  input  logic [3:0]   fab_tx_sof,
  input  logic [255:0] fab_tx_data,
  output logic [3:0]   fab_tx_credit,
  output logic [3:0]   fab_rx_valid,
  output logic [3:0]   fab_rx_sof,
  output logic [255:0] fab_rx_data,
  input  logic [3:0]   fab_rx_credit,
  input  logic [3:0]   fab_up,
  output logic [3:0]   fab_peer_up
);

  import sar_pkg::*;
  import sar_tb_pkg::*;

  // ==========================================================================
  // Faults, by destination tributary and sequence number
  // ==========================================================================

  typedef enum int {
    FAULT_DROP,
    FAULT_DELAY,
    FAULT_DUP,
    FAULT_CUT,
    FAULT_CUT_RESEND,
    FAULT_SLOW,
    FAULT_STALL
  } fault_kind_t;

  typedef struct packed {
    int value;
    int extra;
    int kind;
  } fault_t;

  fault_t faults [logic [15:0]];

  // Faults for the next cells given to a receive plane, whatever their tributary
  fault_t plane_faults [PLANES][$];

  // A cell on its way to a receive plane
  typedef struct packed {
    logic [63:0]   header;
    logic [1023:0] payload;
    logic [63:0]   due;
    logic [7:0]    cut_beats;
    logic [7:0]    beat_gap;
    logic [7:0]    stall_after;
    logic [15:0]   stall_cycles;
    logic          resend;
    logic          twin;
    logic          again;
  } flight_t;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int  skew         [PLANES];
  int  jitter       [PLANES];
  int  credit_delay [PLANES];
  int  credit_spread [PLANES];
  bit  withhold     [PLANES];
  int  gap_permille [PLANES];
  bit  hold_delivery;
  bit  peer_up      [PLANES];

  // Transmit side: cells taken from the block
  bit            tx_open     [PLANES];
  int            tx_beats    [PLANES];
  logic [63:0]   tx_header   [PLANES];
  logic [1023:0] tx_payload  [PLANES];
  longint        tx_credit_due [PLANES][$];
  int            tx_withheld [PLANES];
  longint        tx_pulses   [PLANES];
  longint        tx_started  [PLANES];
  longint        tx_cells    [PLANES];
  longint        tx_cut      [PLANES];
  longint        peer_down_at [PLANES];

  // Receive side: cells given to the block
  flight_t       queue       [PLANES][$];
  bit            rx_busy     [PLANES];
  flight_t       rx_cell     [PLANES];
  int            rx_beat     [PLANES];
  int            rx_wait     [PLANES];
  int            rx_credits  [PLANES];
  longint        rx_pulses   [PLANES];
  longint        rx_headers  [PLANES];
  longint        link_up_at  [PLANES];
  bit            link_model  [PLANES];
  logic          up_registered [PLANES];
  bit            credit_was_high [PLANES];
  longint        delivered   [PLANES];
  longint        dropped;
  longint        flushed;
  longint        header_cycle [TRIBS];

  initial begin
    for (int p = 0; p < PLANES; p++) begin
      skew[p]         = 0;
      jitter[p]       = 0;
      credit_delay[p] = 20;
      credit_spread[p] = 0;
      withhold[p]     = 1'b0;
      gap_permille[p] = 0;
      peer_up[p]      = 1'b1;
      tx_open[p]      = 1'b0;
      tx_beats[p]     = 0;
      tx_withheld[p]  = 0;
      tx_pulses[p]    = 0;
      tx_started[p]   = 0;
      tx_cells[p]     = 0;
      tx_cut[p]       = 0;
      peer_down_at[p] = -1000;
      rx_busy[p]      = 1'b0;
      rx_beat[p]      = 0;
      rx_wait[p]      = 0;
      rx_credits[p]   = 0;
      rx_pulses[p]    = 0;
      rx_headers[p]   = 0;
      link_up_at[p]   = -1;
      link_model[p]   = 1'b0;
      up_registered[p] = 1'b0;
      credit_was_high[p] = 1'b0;
      delivered[p]    = 0;
    end
    for (int t = 0; t < TRIBS; t++) begin
      header_cycle[t] = -1000;
    end
    hold_delivery = 1'b0;
    dropped       = 0;
    flushed       = 0;
    fab_tx_credit = '0;
    fab_rx_valid  = '0;
    fab_rx_sof    = '0;
    fab_rx_data   = '0;
    fab_peer_up   = '0;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  function automatic void add_fault(int dest, int seq, fault_kind_t kind, int value, int extra);
    fault_t fault;
    fault.kind  = int'(kind);
    fault.value = value;
    fault.extra = extra;
    faults[{dest[6:0], seq[8:0]}] = fault;
  endfunction

  function automatic void set_link(int plane, bit up);
    peer_up[plane] = up;
  endfunction

  function automatic void add_plane_fault(int plane, fault_kind_t kind, int value, int extra);
    fault_t fault;
    fault.kind  = int'(kind);
    fault.value = value;
    fault.extra = extra;
    plane_faults[plane].push_back(fault);
  endfunction

  // Every receive credit came back: four beyond the cells given since link up
  function automatic bit credits_settled(int plane);
    return !link_model[plane] || rx_pulses[plane] == rx_headers[plane] + RX_CREDITS;
  endfunction

  function automatic void release_credits(int plane);
    withhold[plane] = 1'b0;
  endfunction

  // Credit pulses beyond those the fabric owes, two cycles apart
  function automatic void extra_credits(int plane, int count);
    longint last;
    last = cycle;
    foreach (tx_credit_due[plane][k]) begin
      if (tx_credit_due[plane][k] > last) begin
        last = tx_credit_due[plane][k];
      end
    end
    for (int k = 0; k < count; k++) begin
      tx_credit_due[plane].push_back(last + 2 * (k + 1));
    end
  endfunction

  // Cycles from a header to its credit pulse. A spread draws each return
  // from credit_delay to credit_delay + spread; a pulse due behind a later
  // one in the queue leaves in the cycle after it.
  function automatic int credit_return(int plane);
    if (credit_spread[plane] <= 0) begin
      return credit_delay[plane];
    end
    return credit_delay[plane] + int'($urandom % (credit_spread[plane] + 1));
  endfunction

  // A cell that never left the block, given straight to a receive plane,
  // whole or cut after some beats or with idle cycles between its beats
  function automatic void forge(int plane, logic [63:0] header, logic [1023:0] payload, longint due,
                                int cut_beats = 0, int beat_gap = 0, bit twin = 1'b0);
    flight_t entry;
    entry           = '0;
    entry.header    = header;
    entry.payload   = payload;
    entry.due       = 64'(due);
    entry.cut_beats = 8'(cut_beats);
    entry.beat_gap  = 8'(beat_gap);
    entry.twin      = twin;
    entry.again     = 1'b1;
    forged_cells[header] = payload;
    enqueue(plane, entry);
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < PLANES; p++) begin
      if (queue[p].size() != 0 || rx_busy[p] || tx_open[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void enqueue(int plane, flight_t entry);
    int k;
    k = queue[plane].size();
    while (k > 0 && queue[plane][k - 1].due > entry.due) begin
      k--;
    end
    queue[plane].insert(k, entry);
  endfunction

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  function automatic void cell_taken(int plane);
    flight_t entry;
    fault_t  fault;
    logic [15:0] key;
    int      extra;
    entry        = '0;
    entry.header  = tx_header[plane];
    entry.payload = tx_payload[plane];
    extra        = (jitter[plane] > 0) ? int'($urandom % (jitter[plane] + 1)) : 0;
    entry.due     = 64'(cycle + skew[plane] + extra);
    key          = {tx_header[plane][60:54], tx_header[plane][53:45]};
    if (faults.exists(key)) begin
      fault = faults[key];
      faults.delete(key);
      case (fault_kind_t'(fault.kind))
        FAULT_DROP: begin
          dropped++;
          return;
        end
        FAULT_DELAY: begin
          entry.due = entry.due + 64'(fault.value);
        end
        FAULT_DUP: begin
          flight_t copy;
          copy      = entry;
          copy.due  = entry.due + 64'(fault.value);
          copy.twin = 1'b1;
          enqueue(fault.extra % PLANES, copy);
        end
        FAULT_CUT: begin
          entry.cut_beats = 8'(fault.value);
        end
        FAULT_CUT_RESEND: begin
          entry.cut_beats = 8'(fault.value);
          entry.resend    = 1'b1;
        end
        FAULT_SLOW: begin
          entry.beat_gap = 8'(fault.value);
        end
        FAULT_STALL: begin
          entry.stall_after  = 8'(fault.extra);
          entry.stall_cycles = 16'(fault.value);
        end
        default: begin
        end
      endcase
    end
    enqueue(plane, entry);
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      bit up;

      // The fabric registers fab_up, so it sees the block's end one cycle late
      up = up_registered[p] === 1'b1 && fab_peer_up[p] === 1'b1;
      up_registered[p] = fab_up[p];
      if (fab_peer_up[p] !== 1'b1 && peer_down_at[p] < link_up_at[p]) begin
        peer_down_at[p] = cycle;
      end

      // Link state as this end sees it
      if (up && !link_model[p]) begin
        link_model[p] = 1'b1;
        link_up_at[p] = cycle;
        tx_credit_due[p].delete();
        for (int k = 0; k < RX_CREDITS; k++) begin
          tx_credit_due[p].push_back(cycle + 1 + k);
        end
        tx_pulses[p]  = 0;
        tx_started[p] = 0;
        tx_withheld[p] = 0;
        rx_credits[p] = 0;
        rx_pulses[p]  = 0;
        rx_headers[p] = 0;
      end
      if (!up && link_model[p]) begin
        link_model[p] = 1'b0;
        tx_credit_due[p].delete();
        if (tx_open[p]) begin
          tx_open[p] = 1'b0;
          tx_cut[p]++;
        end
        if (rx_busy[p]) begin
          rx_busy[p] = 1'b0;
        end
        flushed += queue[p].size();
        queue[p].delete();
        rx_credits[p] = 0;
      end

      // Beats from the block
      if (!link_model[p]) begin
        if (fab_tx_valid[p] === 1'b1 && cycle - peer_down_at[p] > 1) begin
          fail($sformatf("plane %0d transmits while its link is down", p));
        end
      end else if (fab_tx_valid[p] === 1'b1) begin
        if (fab_tx_sof[p] === 1'b1) begin
          if (tx_open[p]) begin
            fail($sformatf("plane %0d transmit cell cut short by a new header after %0d beats", p, tx_beats[p]));
          end
          tx_started[p]++;
          if (link_model[p] && tx_started[p] > tx_pulses[p]) begin
            fail($sformatf("plane %0d started cell %0d with only %0d credits", p, tx_started[p], tx_pulses[p]));
          end
          tx_open[p]   = 1'b1;
          tx_beats[p]  = 1;
          tx_header[p] = fab_tx_data[64 * p +: 64];
          if (withhold[p]) begin
            tx_withheld[p]++;
          end else begin
            tx_credit_due[p].push_back(cycle + credit_return(p));
          end
        end else if (tx_open[p]) begin
          tx_payload[p][64 * (tx_beats[p] - 1) +: 64] = fab_tx_data[64 * p +: 64];
          tx_beats[p]++;
          if (tx_beats[p] == CELL_BEATS) begin
            tx_open[p] = 1'b0;
            tx_cells[p]++;
            cell_taken(p);
          end
        end else begin
          fail($sformatf("plane %0d transmit beat without a header", p));
        end
      end else if (tx_open[p]) begin
        tx_open[p] = 1'b0;
        tx_cut[p]++;
        if (fab_up[p] === 1'b1) begin
          fail($sformatf("plane %0d transmit cell paused after %0d beats", p, tx_beats[p]));
        end
      end

      // Credits returned by the block for cells given to it
      if (fab_rx_credit[p] === 1'b1 && credit_was_high[p]) begin
        fail($sformatf("plane %0d receive credit pulses in two cycles in a row", p));
      end
      credit_was_high[p] = fab_rx_credit[p] === 1'b1;
      if (fab_rx_credit[p] === 1'b1) begin
        if (!link_model[p]) begin
          if (fab_up[p] === 1'b1 && fab_peer_up[p] === 1'b1) begin
            fail($sformatf("plane %0d returned a receive credit before the fabric could count it", p));
          end else if (cycle - peer_down_at[p] > 3) begin
            fail($sformatf("plane %0d returns a receive credit while its link is down", p));
          end
        end else begin
          rx_pulses[p]++;
          rx_credits[p]++;
          if (rx_pulses[p] > rx_headers[p] + RX_CREDITS) begin
            fail($sformatf("plane %0d returned %0d receive credits for %0d cells", p, rx_pulses[p],
                           rx_headers[p]));
          end
        end
      end else if (fab_rx_credit[p] !== 1'b0) begin
        fail($sformatf("fab_rx_credit[%0d] is %b", p, fab_rx_credit[p]));
      end
      if (link_model[p] && rx_pulses[p] == 0 && cycle - link_up_at[p] > 10) begin
        fail($sformatf("plane %0d returned no receive credit within 10 cycles of link up", p));
        rx_pulses[p] = -1000000;
      end
      if (withhold[p] == 1'b0 && tx_withheld[p] > 0 && link_model[p]) begin
        tx_credit_due[p].push_back(cycle + credit_return(p));
        tx_withheld[p]--;
      end
    end
  end

  // ==========================================================================
  // Receive side and credit pulses, driven between edges
  // ==========================================================================

  always @(negedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      fab_peer_up[p] = peer_up[p];

      fab_tx_credit[p] = 1'b0;
      if (link_model[p] && tx_credit_due[p].size() != 0 && tx_credit_due[p][0] <= cycle) begin
        void'(tx_credit_due[p].pop_front());
        fab_tx_credit[p] = 1'b1;
        tx_pulses[p]++;
      end

      fab_rx_valid[p] = 1'b0;
      fab_rx_sof[p]   = 1'b0;
      fab_rx_data[64 * p +: 64] = {2{$urandom}};
      if (!link_model[p]) begin
        continue;
      end

      if (!rx_busy[p] && !hold_delivery && queue[p].size() != 0 && queue[p][0].due <= 64'(cycle) &&
          rx_credits[p] > 0) begin
        int dest;
        dest = int'(queue[p][0].header[60:54]);
        // Headers of one tributary on two planes are kept four cycles apart,
        // because the block may check closer ones in either order; copies of
        // one cell are exempt
        if (cycle - header_cycle[dest] >= 4 || queue[p][0].twin) begin
          rx_cell[p] = queue[p].pop_front();
          if (plane_faults[p].size() != 0 && !rx_cell[p].again && !rx_cell[p].resend &&
              rx_cell[p].cut_beats == 0 && rx_cell[p].stall_cycles == 0 && rx_cell[p].beat_gap == 0) begin
            fault_t fault;
            fault = plane_faults[p].pop_front();
            case (fault_kind_t'(fault.kind))
              FAULT_CUT: begin
                rx_cell[p].cut_beats = 8'(fault.value);
              end
              FAULT_CUT_RESEND: begin
                rx_cell[p].cut_beats = 8'(fault.value);
                rx_cell[p].resend    = 1'b1;
              end
              FAULT_STALL: begin
                rx_cell[p].stall_after  = 8'(fault.extra);
                rx_cell[p].stall_cycles = 16'(fault.value);
              end
              default: begin
                rx_cell[p].beat_gap = 8'(fault.value);
              end
            endcase
          end
          rx_busy[p] = 1'b1;
          rx_beat[p] = 0;
          rx_wait[p] = 0;
          rx_credits[p]--;
          rx_headers[p]++;
          header_cycle[dest] = cycle;
        end
      end

      if (rx_busy[p]) begin
        if (rx_wait[p] > 0) begin
          rx_wait[p]--;
        end else begin
          fab_rx_valid[p] = 1'b1;
          fab_rx_sof[p]   = (rx_beat[p] == 0);
          fab_rx_data[64 * p +: 64] = (rx_beat[p] == 0) ? rx_cell[p].header :
                                      rx_cell[p].payload[64 * (rx_beat[p] - 1) +: 64];
          rx_beat[p]++;
          if (rx_beat[p] == CELL_BEATS ||
              (rx_cell[p].cut_beats != 0 && rx_beat[p] == int'(rx_cell[p].cut_beats))) begin
            rx_busy[p] = 1'b0;
            if (rx_beat[p] == CELL_BEATS) begin
              delivered[p]++;
            end else if (rx_cell[p].resend) begin
              flight_t whole;
              whole = rx_cell[p];
              whole.cut_beats = '0;
              whole.resend    = 1'b0;
              whole.again     = 1'b1;
              whole.due       = '0;
              queue[p].push_front(whole);
            end
          end else if (rx_cell[p].stall_cycles != 0 && rx_beat[p] == int'(rx_cell[p].stall_after)) begin
            rx_wait[p] = int'(rx_cell[p].stall_cycles);
          end else if (rx_cell[p].beat_gap != 0) begin
            rx_wait[p] = int'(rx_cell[p].beat_gap);
          end else if (gap_permille[p] != 0 && ($urandom % 1000) < gap_permille[p]) begin
            rx_wait[p] = 1 + int'($urandom % 3);
          end
        end
      end
    end
  end

endmodule
