// ----------------------------------------------------------------------------
// sar_scoreboard.sv    port monitors checked against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sar_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_valid,
  input  logic         ing_ready,
  input  logic [6:0]   ing_trib,
  input  logic [5:0]   ing_bytes,
  input  logic [255:0] ing_data,
  input  logic         egr_valid,
  input  logic [6:0]   egr_trib,
  input  logic         egr_sof,
  input  logic         egr_lost,
  input  logic [255:0] egr_data,
  input  logic [3:0]   fab_tx_valid,
  input  logic [3:0]   fab_tx_sof,
  input  logic [255:0] fab_tx_data,
  input  logic [3:0]   fab_tx_credit,
  input  logic [3:0]   fab_rx_valid,
  input  logic [3:0]   fab_rx_sof,
  input  logic [255:0] fab_rx_data,
  input  logic [3:0]   fab_rx_credit,
  input  logic [3:0]   fab_up,
  input  logic [3:0]   fab_peer_up,
  input  logic [47:0]  tbase_time
);

  import sar_pkg::*;
  import sar_ref_pkg::*;
  import sar_tb_pkg::*;

  // ==========================================================================
  // Models and state
  // ==========================================================================

  sar_ref_packer  packer;
  sar_ref_spray   spray;
  sar_ref_reorder reorder;

  typedef struct packed {
    cell_t       item;
    logic [63:0] handshake;
  } pending_t;

  pending_t      dispatch [$];
  int            undispatched [TRIBS];
  logic [1023:0] sent [logic [63:0]];
  int            loss_timeout;

  // A partition write takes effect once no cell of t is partly played out.
  // A cell whose first word reaches the port within 9 cycles of the write's
  // end was already being played, so the write waits for its last word.
  bit          pending_part_valid [TRIBS];
  logic [31:0] pending_part_value [TRIBS];
  longint      pending_part_since [TRIBS];
  longint      flush_until [TRIBS];

  function automatic void partitions_edge();
    for (int t = 0; t < TRIBS; t++) begin
      if (pending_part_valid[t] && !eg_open[t] && cycle - pending_part_since[t] >= 10) begin
        int old_size;
        old_size = reorder.size[t];
        pending_part_valid[t] = 1'b0;
        reorder.set_partition(t, pending_part_value[t], cycle);
        for (int k = 0; k < POOL_CELLS; k++) begin
          if (maybe_slot[k] && reorder.slot_state[k] == SLOT_EMPTY) begin
            maybe_slot[k] = 1'b0;
          end
        end
        flush_until[t] = cycle + old_size + 16;
      end
    end
  endfunction

  // Reset tracking
  bit     in_reset;
  bit     seen_reset;
  longint reset_edges;
  longint release_edge;
  longint last_excused;

  // Link state as the block sees it
  logic   peer_registered [PLANES];
  bit     link_up   [PLANES];
  longint link_up_cycle [PLANES];
  longint peer_fall [PLANES];

  // Transmit monitor
  bit            tx_open   [PLANES];
  int            tx_beats  [PLANES];
  pending_t      tx_cell   [PLANES];
  bit            tx_bad    [PLANES];
  longint        tx_last_sof [PLANES];
  longint        tx_since_up [PLANES];
  longint        credit_time [PLANES][$];
  longint        credit_held [PLANES][$];
  longint        last_sof_any;
  longint        link_down_cycle [PLANES];
  longint        cut_on_link;
  longint        cut_on_plane [PLANES];
  longint        tx_count  [PLANES];

  // Receive monitor
  bit            rx_open   [PLANES];
  int            rx_beats  [PLANES];
  logic [63:0]   rx_header [PLANES];
  logic [1023:0] rx_payload [PLANES];
  int            rx_slot   [PLANES];
  int            rx_trib   [PLANES];
  longint        rx_last_beat [PLANES];
  longint        rx_count  [PLANES];
  longint        rx_aborts;

  // Egress monitor
  bit            eg_open   [TRIBS];
  bit            eg_lost   [TRIBS];
  int            eg_words  [TRIBS];
  logic [1023:0] eg_data   [TRIBS];
  longint        eg_last_word [TRIBS];
  longint        eg_max_gap   [TRIBS];
  longint        eg_word_count [TRIBS];
  longint        eg_first_word [TRIBS];
  longint        eg_cells  [TRIBS];
  longint        eg_lost_cells [TRIBS];
  longint        eg_sof_cycle  [TRIBS];
  int            eg_stock      [TRIBS];
  longint        eg_max_stocked_gap [TRIBS];
  longint        races;

  // Measurement window for the egress payload rate and the pacing figures
  bit            measuring;
  longint        window_first [TRIBS];
  longint        window_last  [TRIBS];
  longint        window_cells [TRIBS];
  longint        window_bits;
  longint        window_start;
  longint        window_end;

  // Header latency and plane loading
  int            header_worst;
  longint        header_samples;
  longint        header_waited;
  longint        header_over [int];
  longint        header_early;
  longint        header_switched;
  int            last_sof_trib;
  longint        loaded_checks;
  longint        loaded_misses;
  longint        exact_count;
  longint        slip_count;
  int            slip_worst;

  // +trace=N prints the receive and egress events of egress tributary N
  int trace_trib;

  initial begin
    if (!$value$plusargs("trace=%d", trace_trib)) begin
      trace_trib = -1;
    end
    packer  = new();
    spray   = new();
    reorder = new();
    seen_reset   = 1'b0;
    in_reset     = 1'b0;
    reset_edges  = 0;
    release_edge = -1000;
    last_excused = -1000;
    measuring    = 1'b0;
    clear_state();
  end

  function automatic void clear_state();
    dispatch.delete();
    for (int t = 0; t < TRIBS; t++) begin
      undispatched[t]  = 0;
      eg_open[t]       = 1'b0;
      eg_lost[t]       = 1'b0;
      eg_words[t]      = 0;
      eg_last_word[t]  = -1;
      eg_max_gap[t]    = 0;
      eg_word_count[t] = 0;
      eg_first_word[t] = -1;
      eg_cells[t]      = 0;
      eg_lost_cells[t] = 0;
      eg_sof_cycle[t]  = 0;
      eg_stock[t]      = 0;
      eg_max_stocked_gap[t] = 0;
      window_first[t]  = -1;
      window_last[t]   = -1;
      window_cells[t]  = 0;
    end
    for (int p = 0; p < PLANES; p++) begin
      peer_registered[p] = 1'b0;
      link_up[p]       = 1'b0;
      link_up_cycle[p] = -1;
      peer_fall[p]     = -1000;
      tx_open[p]       = 1'b0;
      tx_beats[p]      = 0;
      tx_bad[p]        = 1'b0;
      tx_last_sof[p]   = -1000;
      tx_since_up[p]   = 0;
      tx_count[p]      = 0;
      link_down_cycle[p] = -1000;
      cut_on_plane[p]    = 0;
      credit_time[p].delete();
      credit_held[p].delete();
      rx_open[p]       = 1'b0;
      rx_beats[p]      = 0;
      rx_slot[p]       = -1;
      rx_trib[p]       = 0;
      rx_last_beat[p]  = 0;
      rx_count[p]      = 0;
    end
    last_sof_any      = -1000;
    cut_on_link       = 0;
    rx_events.delete();
    slot_of_cell.delete();
    trib_of_cell.delete();
    whole_data.delete();
    ambiguous         = 0;
    next_cell_id      = 0;
    last_handshake    = -1000;
    slip_worst        = 0;
    slip_count        = 0;
    exact_count       = 0;
    for (int c = 0; c < POOL_CELLS; c++) begin
      maybe_slot[c] = 1'b0;
    end
    for (int t = 0; t < TRIBS; t++) begin
      release_time[t].delete();
      recent_checks[t].delete();
      pending_part_valid[t] = 1'b0;
      flush_until[t]        = 0;
    end
    rx_aborts         = 0;
    races             = 0;
    loss_timeout      = 1024;
    restart_header();
    last_sof_trib     = -1;
    loaded_checks     = 0;
    loaded_misses     = 0;
    window_bits       = 0;
  endfunction

  // ==========================================================================
  // Register writes, applied when the access has completed
  // ==========================================================================

  function automatic void reg_written(logic [15:0] address, logic [31:0] data);
    int index;
    if (address >= REG_TX_CAL && address < REG_TX_CAL + 16'd128) begin
      index = int'(address - REG_TX_CAL) / 4;
      spray.write_entry(index / 16, index % 16, data);
    end else if (address >= REG_ING_ENABLE && address < REG_ING_ENABLE + 16'd16) begin
      index = int'(address - REG_ING_ENABLE) / 4;
      for (int i = 0; i < 32; i++) begin
        packer.enabled[32 * index + i] = data[i];
      end
    end else if (address >= REG_ING_DEST && address < REG_ING_DEST + 16'd512) begin
      packer.set_dest(int'(address - REG_ING_DEST) / 4, data);
    end else if (address == REG_LOSS_TIMEOUT) begin
      loss_timeout         = int'(data[15:0]);
      reorder.loss_timeout = int'(data[15:0]);
    end else if (address >= REG_EGR_ENABLE && address < REG_EGR_ENABLE + 16'd16) begin
      index = int'(address - REG_EGR_ENABLE) / 4;
      for (int i = 0; i < 32; i++) begin
        reorder.set_enable(32 * index + i, data[i], cycle);
      end
    end else if (address >= REG_EGR_PART && address < REG_EGR_PART + 16'd512) begin
      index = int'(address - REG_EGR_PART) / 4;
      pending_part_valid[index] = 1'b1;
      pending_part_value[index] = data;
      pending_part_since[index] = cycle;
    end
  endfunction

  // A switch request counts from the start of its access
  function automatic void switch_requested();
    spray.request_switch();
  endfunction

  function automatic void switch_seen();
    spray.switch_taken();
  endfunction

  function automatic logic [31:0] expected_counter(logic [15:0] address);
    if (address >= REG_CNT_TX_CELLS && address < REG_CNT_TX_CELLS + 16'd16) begin
      return 32'(tx_count[(address - REG_CNT_TX_CELLS) / 4]);
    end
    if (address >= REG_CNT_RX_CELLS && address < REG_CNT_RX_CELLS + 16'd16) begin
      return 32'(rx_count[(address - REG_CNT_RX_CELLS) / 4]);
    end
    case (address)
      REG_CNT_LATE:     return 32'(reorder.outcome_count[int'(ARRIVE_LATE)]);
      REG_CNT_DUP:      return 32'(reorder.outcome_count[int'(ARRIVE_DUP)]);
      REG_CNT_WINDOW:   return 32'(reorder.outcome_count[int'(ARRIVE_WINDOW)]);
      REG_CNT_LOST:     return 32'(reorder.lost);
      REG_CNT_RELOCK:   return 32'(reorder.relocks());
      REG_CNT_ABORT:    return 32'(rx_aborts);
      REG_CNT_ING_DROP: return 32'(packer.drops);
      REG_CNT_EGR_DROP: return 32'(reorder.outcome_count[int'(ARRIVE_EGR_DROP)]);
      default:          return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Measurement window
  // ==========================================================================

  function automatic void open_window();
    measuring    = 1'b1;
    window_start = cycle;
    window_bits  = 0;
    for (int t = 0; t < TRIBS; t++) begin
      window_first[t]  = -1;
      window_last[t]   = -1;
      window_cells[t]  = 0;
      eg_max_gap[t]    = 0;
      eg_max_stocked_gap[t] = 0;
      eg_word_count[t] = 0;
      eg_first_word[t] = -1;
    end
  endfunction

  function automatic void close_window();
    measuring  = 1'b0;
    window_end = cycle;
  endfunction

  // Sum over tributaries of released payload between each one's first and
  // last cell in the window, so that no cell is split at the window's ends
  function automatic real payload_gbps(real period_ns);
    real total;
    total = 0.0;
    for (int t = 0; t < TRIBS; t++) begin
      if (window_cells[t] >= 3 && window_last[t] > window_first[t]) begin
        total += real'(window_cells[t] - 1) * 1024.0 / (real'(window_last[t] - window_first[t]) * period_ns);
      end
    end
    return total;
  endfunction

  function automatic real plain_gbps(real period_ns);
    return real'(window_bits) / (real'(window_end - window_start) * period_ns);
  endfunction

  function automatic real trib_words_per_cycle(int trib);
    if (eg_word_count[trib] < 2) begin
      return 0.0;
    end
    return real'(eg_word_count[trib] - 1) / real'(eg_last_word[trib] - eg_first_word[trib]);
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic bit quiet();
    for (int p = 0; p < PLANES; p++) begin
      if (tx_open[p] || rx_open[p]) begin
        return 1'b0;
      end
    end
    for (int t = 0; t < TRIBS; t++) begin
      if (eg_open[t] || reorder.holds_cell(t)) begin
        return 1'b0;
      end
    end
    return dispatch.size() == 0;
  endfunction

  function automatic void final_check();
    if (dispatch.size() != 0) begin
      fail($sformatf("%0d completed cells never left on a plane, first of tributary %0d seq %0d",
                     dispatch.size(), dispatch[0].item.source, dispatch[0].item.seq));
    end
    for (int t = 0; t < TRIBS; t++) begin
      if (reorder.holds_cell(t)) begin
        fail($sformatf("tributary %0d still holds %0d cells at the end, expected seq %0d head %s", t,
                       reorder.held[t], reorder.expected[t], reorder.head_state(t).name()));
      end
      if (eg_open[t]) begin
        fail($sformatf("tributary %0d egress cell left open after %0d words", t, eg_words[t]));
      end
    end
  endfunction

  function automatic int total_lost();
    return int'(reorder.lost);
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================

  bit     completed_now;
  longint last_handshake;

  function automatic void ingress_edge();
    cell_t done;
    completed_now = 1'b0;
    if (ing_ready === 1'b1 && ing_valid === 1'b1) begin
      last_handshake = cycle;
      // A word of 0 bytes has no effect, and 33 to 63 bytes count as 32
      if (packer.push(int'(ing_trib), (ing_bytes > 6'd32) ? 32 : int'(ing_bytes), ing_data, tbase_time, done)) begin
        pending_t record;
        record.item      = done;
        record.handshake = 64'(cycle);
        dispatch.push_back(record);
        undispatched[ing_trib]++;
        completed_now = 1'b1;
      end
    end
  endfunction

  // After its release ing_ready is low in a cycle only while a cell completed
  // before that cycle has not started on its plane
  function automatic void ready_edge();
    int waiting;
    waiting = dispatch.size() - (completed_now ? 1 : 0);
    if (waiting > 0) begin
      last_excused = cycle;
    end
    if (ing_ready !== 1'b1 && cycle - release_edge > 3 && last_excused != cycle) begin
      fail($sformatf("ing_ready low while every completed cell has started on its plane; offered tributary %0d",
                     ing_trib));
    end
  endfunction

  // ==========================================================================
  // Fabric transmit
  // ==========================================================================

  function automatic void transmit_edge(int p, int sofs_this_edge);
    if (fab_tx_credit[p] === 1'b1 && link_up[p]) begin
      credit_time[p].push_back(cycle);
      if (credit_held[p].size() < 15) begin
        credit_held[p].push_back(cycle);
      end
    end

    if (fab_tx_valid[p] !== 1'b1) begin
      if (fab_tx_valid[p] !== 1'b0) begin
        fail($sformatf("fab_tx_valid[%0d] is %b", p, fab_tx_valid[p]));
      end
      if (tx_open[p]) begin
        tx_open[p] = 1'b0;
        if (cycle - peer_fall[p] > 3) begin
          fail($sformatf("plane %0d transmit cell paused after %0d beats with its link up", p, tx_beats[p]));
        end
      end
      return;
    end

    if (fab_tx_sof[p] === 1'b1) begin
      logic [63:0] header;
      int          found;
      longint      handshake;
      int          walk;
      header = fab_tx_data[64 * p +: 64];
      if (tx_open[p]) begin
        fail($sformatf("plane %0d header after %0d beats of the previous cell", p, tx_beats[p]));
      end
      if (cycle - tx_last_sof[p] < CELL_BEATS) begin
        fail($sformatf("plane %0d started cells %0d cycles apart", p, cycle - tx_last_sof[p]));
      end
      found = -1;
      for (int k = 0; k < dispatch.size() && k <= sofs_this_edge; k++) begin
        if (header_of(dispatch[k].item) == header) begin
          found = k;
          break;
        end
      end

      // A cell given to a plane whose link then went down may be lost before
      // its header leaves; it keeps its sequence number, so the far end skips it
      while (found < 0 && dispatch.size() > 1 && header_of(dispatch[1].item) == header) begin
        int lost_plane;
        lost_plane = spray.expected_plane();
        if (lost_plane < 0 || cycle - link_down_cycle[lost_plane] > 40) begin
          break;
        end
        void'(spray.dispatch(lost_plane));
        undispatched[dispatch[0].item.source]--;
        cut_on_link++;
        cut_on_plane[lost_plane]++;
        note($sformatf("cell of tributary %0d seq %0d lost with link %0d", dispatch[0].item.source,
                       dispatch[0].item.seq, lost_plane));
        dispatch.delete(0);
        found = 0;
      end
      if (found < 0) begin
        fail($sformatf("plane %0d header %h is not the next completed cell (expected %h of tributary %0d)",
                       p, header, dispatch.size() != 0 ? header_of(dispatch[0].item) : 64'h0,
                       dispatch.size() != 0 ? int'(dispatch[0].item.source) : -1));
        tx_open[p]  = 1'b1;
        tx_bad[p]   = 1'b1;
        tx_beats[p] = 1;
        tx_count[p]++;
        tx_last_sof[p] = cycle;
        return;
      end
      tx_cell[p] = dispatch[found];
      dispatch.delete(found);
      undispatched[tx_cell[p].item.source]--;
      sent[header] = tx_cell[p].item.payload;

      // Calendar order
      walk = calendar_walk(p);
      if (!spray.dispatch(p)) begin
        fail($sformatf("cell of tributary %0d left on plane %0d against the transmit calendar", tx_cell[p].item.source, p));
        spray.states.delete();
        for (int pg = 0; pg < 2; pg++) begin
          for (int e = 0; e < 16; e++) begin
            spray_state_t state;
            state.page    = 1'(pg);
            state.entry   = 4'(e);
            state.pending = 1'b0;
            state.overdue = '0;
            spray.states.push_back(state);
          end
        end
      end

      header_latency(p, walk);
      handshake = longint'(tx_cell[p].handshake);

      // A plane with a waiting cell and a credit starts it right after its last
      // beat when the ingress port has been quiet for 30 cycles; otherwise the
      // dispatch may wait for the ingress memories and the slip is recorded
      if (tx_last_sof[p] >= link_up_cycle[p] && tx_last_sof[p] > 0 && link_up_cycle[p] >= 0 &&
          handshake <= tx_last_sof[p] && last_sof_any <= tx_last_sof[p] + 15 &&
          credits_by(p, tx_last_sof[p] + 3) >= tx_since_up[p] + 1) begin
        loaded_checks++;
        if (cycle - last_handshake > 30) begin
          exact_count++;
          if (cycle != tx_last_sof[p] + CELL_BEATS) begin
            loaded_misses++;
            fail($sformatf("plane %0d loaded, ingress quiet, but started its next cell %0d cycles after the last, not 17 (completed %0d, previous cell out %0d)",
                           p, cycle - tx_last_sof[p], handshake - tx_last_sof[p], last_sof_any - tx_last_sof[p]));
          end
        end else if (cycle != tx_last_sof[p] + CELL_BEATS) begin
          slip_count++;
          if (int'(cycle - tx_last_sof[p]) - CELL_BEATS > slip_worst) begin
            slip_worst = int'(cycle - tx_last_sof[p]) - CELL_BEATS;
          end
        end
      end

      tx_open[p]     = 1'b1;
      tx_bad[p]      = 1'b0;
      tx_beats[p]    = 1;
      tx_last_sof[p] = cycle;
      last_sof_any   = cycle;
      last_sof_trib  = tx_cell[p].item.source;
      tx_since_up[p]++;
      tx_count[p]++;
      if (link_up[p] && tx_since_up[p] > credit_time[p].size()) begin
        fail($sformatf("plane %0d started %0d cells on %0d credits", p, tx_since_up[p], credit_time[p].size()));
      end
      return;
    end

    if (!tx_open[p]) begin
      fail($sformatf("plane %0d beat without a header", p));
      return;
    end
    if (!tx_bad[p] && fab_tx_data[64 * p +: 64] !== beat_of(tx_cell[p].item, tx_beats[p])) begin
      fail($sformatf("plane %0d beat %0d of tributary %0d seq %0d is %h, expected %h", p, tx_beats[p],
                     tx_cell[p].item.source, tx_cell[p].item.seq, fab_tx_data[64 * p +: 64],
                     beat_of(tx_cell[p].item, tx_beats[p])));
      tx_bad[p] = 1'b1;
    end
    tx_beats[p]++;
    if (tx_beats[p] == CELL_BEATS) begin
      tx_open[p] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Header latency
  // ==========================================================================

  // Without a wait the header leaves 10 cycles after the handshake. The ports
  // show no grant, so each calendar wait is expressed as the earliest header
  // that it allows, and only its excess over handshake + 10 is taken out.
  localparam int HEADER_PIPELINE = 10;

  // A credit pulse reaches the counter 3 cycles after the port and is
  // granted from the next cycle, 6 cycles before the header
  localparam int CREDIT_TO_HEADER = 10;

  // Invalid entries the sprayer passes before the entry of plane p, the
  // fewest over the states that the calendar model still holds, or -1 when
  // every such state takes a page switch first
  function automatic int calendar_walk(int p);
    int fewest;
    bit direct;
    fewest = -1;
    direct = 1'b0;
    foreach (spray.states[i]) begin
      for (int option = 0; option < 2; option++) begin
        logic       page;
        logic [3:0] entry;
        if (option == 1 && !spray.states[i].pending) begin
          continue;
        end
        page  = (option == 1) ? ~spray.states[i].page : spray.states[i].page;
        entry = (option == 1) ? 4'd0 : spray.states[i].entry;
        for (int k = 0; k < 16; k++) begin
          logic [2:0] value;
          value = spray.table_entry[page][4'(entry + 4'(k))];
          if (value[2]) begin
            if (int'(value[1:0]) == p && (fewest < 0 || k < fewest)) begin
              fewest = k;
            end
            direct |= int'(value[1:0]) == p && option == 0;
            break;
          end
        end
      end
    end
    if (!direct && fewest >= 0) begin
      return -1;
    end
    return (fewest < 0) ? 0 : fewest;
  endfunction

  // Every cell is measured. Its calendar wait ends at the latest of: one
  // cycle after the previous cell's header (three for one tributary) plus the
  // invalid entries passed, 17 cycles after its plane's last header, and the
  // credit that the cell uses. The walk is counted from the previous header,
  // because the ports do not show that cell's grant. The credits are counted
  // as the plane's counter holds them, up to 15. A cell given to a plane only after a page switch
  // may have waited at an entry of the old page, for a switch whose cycle the
  // ports do not show, so it is counted apart and not measured.
  function automatic void header_latency(int p, int walk);
    longint handshake;
    longint earliest;
    longint bound;
    longint term;
    longint credit;
    string  limiter;
    int     latency;

    if (credit_held[p].size() != 0) begin
      credit = credit_held[p].pop_front();
    end else begin
      credit = -1000;
    end
    if (walk < 0) begin
      header_switched++;
      return;
    end

    handshake = longint'(tx_cell[p].handshake);
    earliest  = handshake + HEADER_PIPELINE;
    bound     = earliest;
    limiter   = "none";

    term = last_sof_any + 1 + walk;
    if (last_sof_trib == int'(tx_cell[p].item.source) && term < last_sof_any + 3) begin
      term = last_sof_any + 3;
    end
    if (term > bound) begin
      bound   = term;
      limiter = $sformatf("queued behind the header of cycle %0d, %0d invalid entries", last_sof_any, walk);
    end
    term = tx_last_sof[p] + CELL_BEATS;
    if (term > bound) begin
      bound   = term;
      limiter = $sformatf("plane %0d busy with the header of cycle %0d", p, tx_last_sof[p]);
    end
    term = credit + CREDIT_TO_HEADER;
    if (term > bound) begin
      bound   = term;
      limiter = $sformatf("plane %0d credit of cycle %0d", p, credit);
    end

    // A header ahead of a wait's bound means that the term is wrong
    if (bound > earliest && cycle < bound) begin
      header_early++;
      fail($sformatf("header latency: tributary %0d header in cycle %0d, before the %0d that its calendar wait allows (%s)",
                     tx_cell[p].item.source, cycle, bound, limiter));
      return;
    end

    if (bound > earliest) begin
      latency = int'(cycle - handshake) - int'(bound - earliest);
      header_waited++;
    end else begin
      latency = int'(cycle - handshake);
    end
    header_samples++;
    if (latency > header_worst) begin
      header_worst = latency;
    end
    if (latency > 10) begin
      header_over[latency] = header_over.exists(latency) ? header_over[latency] + 1 : 1;
      if (latency > 11 && header_over[latency] <= 3) begin
        note($sformatf("header latency %0d: tributary %0d seq %0d, handshake %0d, header %0d on plane %0d, wait to %0d (%s)",
                       latency, tx_cell[p].item.source, tx_cell[p].item.seq, handshake, cycle, p, bound, limiter));
      end
    end
  endfunction

  // Header figures from now on, for one phase of a run
  function automatic void restart_header();
    header_worst    = 0;
    header_samples  = 0;
    header_waited   = 0;
    header_early    = 0;
    header_switched = 0;
    header_over.delete();
  endfunction

  function automatic longint credits_by(int p, longint limit);
    longint count;
    count = 0;
    foreach (credit_time[p][k]) begin
      if (credit_time[p][k] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Fabric receive
  // ==========================================================================

  // The block checks a header at the port in cycle B in cycle B + 4 to B + 7,
  // and that check sees a release whose fourth word reaches the egress port by
  // cycle B + 11, and never one at B + 15 or later. The model therefore takes
  // the receive events of cycle B in cycle B + CHECK_DELAY, after the egress
  // events of that cycle, and treats a release of the same tributary within
  // the uncertain cycles as order free.
  localparam int CHECK_DELAY = 13;

  typedef enum logic [1:0] {
    RX_HEADER = 2'd0,
    RX_WHOLE  = 2'd1,
    RX_ABORT  = 2'd2
  } rx_kind_t;

  typedef struct packed {
    rx_kind_t      kind;
    logic [31:0]   id;
    logic [63:0]   time_at;
    logic [63:0]   header;
    logic [1023:0] payload;
  } rx_event_t;

  rx_event_t rx_events [$];
  int        rx_cell_id  [PLANES];
  int        next_cell_id;
  int        slot_of_cell [int];

  // Recent releases and skips of each tributary at the egress port, and
  // recent checks that a release could have preceded
  typedef struct packed {
    logic [31:0] id;
    logic [63:0] header_time;
    logic [8:0]  seq;
    logic [31:0] outcome;
  } recent_check_t;

  longint        release_time [TRIBS][$];
  recent_check_t recent_checks [TRIBS][$];
  bit            maybe_slot [POOL_CELLS];
  longint        ambiguous;

  function automatic void receive_abort(int p);
    rx_event_t item;
    rx_aborts++;
    rx_open[p]   = 1'b0;
    item         = '0;
    item.kind    = RX_ABORT;
    item.id      = 32'(rx_cell_id[p]);
    item.time_at = 64'(cycle);
    rx_events.push_back(item);
  endfunction

  function automatic void receive_edge(int p);
    rx_event_t item;
    if (!link_up[p]) begin
      if (rx_open[p]) begin
        receive_abort(p);
      end
      return;
    end
    if (fab_rx_valid[p] !== 1'b1) begin
      if (rx_open[p] && cycle - rx_last_beat[p] >= 64) begin
        receive_abort(p);
      end
      return;
    end
    if (fab_rx_sof[p]) begin
      if (rx_open[p]) begin
        receive_abort(p);
      end
      rx_open[p]      = 1'b1;
      rx_beats[p]     = 1;
      rx_header[p]    = fab_rx_data[64 * p +: 64];
      rx_last_beat[p] = cycle;
      rx_trib[p]      = int'(header_dest(rx_header[p]));
      rx_cell_id[p]   = next_cell_id;
      next_cell_id++;
      item         = '0;
      item.kind    = RX_HEADER;
      item.id      = 32'(rx_cell_id[p]);
      item.time_at = 64'(cycle);
      item.header  = rx_header[p];
      rx_events.push_back(item);
      return;
    end
    if (!rx_open[p]) begin
      return;
    end
    rx_payload[p][64 * (rx_beats[p] - 1) +: 64] = fab_rx_data[64 * p +: 64];
    rx_beats[p]++;
    rx_last_beat[p] = cycle;
    if (rx_beats[p] == CELL_BEATS) begin
      rx_open[p] = 1'b0;
      rx_count[p]++;
      if (sent.exists(rx_header[p])) begin
        if (sent[rx_header[p]] !== rx_payload[p]) begin
          fail($sformatf("plane %0d received cell %h differs from the cell sent", p, rx_header[p]));
        end
      end else if (!forged_cells.exists(rx_header[p])) begin
        fail($sformatf("plane %0d received cell %h that was never sent", p, rx_header[p]));
      end
      item         = '0;
      item.kind    = RX_WHOLE;
      item.id      = 32'(rx_cell_id[p]);
      item.time_at = 64'(cycle);
      item.header  = rx_header[p];
      item.payload = rx_payload[p];
      rx_events.push_back(item);
    end
  endfunction

  // Receive events reach the model CHECK_DELAY cycles after the port
  function automatic void model_receive();
    while (rx_events.size() != 0 && longint'(rx_events[0].time_at) + CHECK_DELAY <= cycle) begin
      rx_event_t item;
      int        t;
      int        slot;
      int        id;
      item = rx_events.pop_front();
      id   = int'(item.id);
      case (item.kind)
        RX_HEADER: begin
          arrival_t outcome;
          t = int'(header_dest(item.header));
          if (pending_part_valid[t] || flush_until[t] > cycle) begin
            fail($sformatf("bench: tributary %0d cell arrived while its partition write took effect", t));
          end
          if (reorder.idle_state(t, cycle) < 0 && !reorder.holds_cell(t) &&
              reorder.distance_of(t, header_seq(item.header)) >= 256 &&
              512 - reorder.distance_of(t, header_seq(item.header)) > reorder.size[t]) begin
            ambiguous++;
            note($sformatf("tributary %0d seq %0d: idle either way, taken as late", t, header_seq(item.header)));
          end
          outcome = reorder.arrive(t, header_seq(item.header), longint'(item.time_at), cycle, slot);
          slot_of_cell[id] = slot;
          trib_of_cell[id] = t;
          if (slot >= 0) begin
            maybe_slot[slot] = 1'b0;
          end
          check_order_free(t, id, header_seq(item.header), longint'(item.time_at), outcome, slot);
          if (t == trace_trib) begin
            $display("trace %0d: header of cycle %0d seq %0d %s slot %0d, e %0d", cycle, item.time_at,
                     header_seq(item.header), outcome.name(), slot, reorder.expected[t]);
          end
        end
        RX_WHOLE: begin
          if (slot_of_cell.exists(id)) begin
            t    = trib_of_cell[id];
            slot = slot_of_cell[id];
            if (slot >= 0) begin
              reorder.fill(t, slot, item.payload, cycle);
            end else begin
              whole_data[id] = item.payload;
            end
            if (t == trace_trib) begin
              $display("trace %0d: cell of cycle %0d seq %0d whole, slot %0d", cycle, item.time_at,
                       header_seq(item.header), slot);
            end
          end
        end
        default: begin
          if (slot_of_cell.exists(id)) begin
            reorder.abort(trib_of_cell[id], slot_of_cell[id], cycle);
            slot_of_cell[id] = -1;
          end else begin
            reorder.aborted++;
          end
        end
      endcase
    end
  endfunction

  int            trib_of_cell [int];
  logic [1023:0] whole_data [int];

  // A release of t in the uncertain cycles may have come before or after the
  // check. Accepted against out of window is resolved at the egress port, the
  // other differences are order free and only counted.
  function automatic void check_order_free(int t, int id, logic [8:0] seq, longint header_time, arrival_t outcome,
                                           int slot);
    int            recent;
    arrival_t      other;
    recent_check_t entry;
    recent = 0;
    foreach (release_time[t][k]) begin
      if (release_time[t][k] >= header_time + 12) begin
        recent++;
      end
    end
    if (recent != 0) begin
      logic [8:0]  e_before;
      slot_state_t target;
      e_before = 9'(reorder.expected[t] - 9'(recent));
      if (int'(9'(seq - e_before)) < recent) begin
        target = SLOT_FULL;
      end else if (outcome inside {ARRIVE_ACCEPT, ARRIVE_RELOCK_FIRST, ARRIVE_RELOCK_AHEAD, ARRIVE_RELOCK_LATE}) begin
        target = SLOT_EMPTY;
      end else begin
        target = reorder.slot_state[reorder.slot_of(t, seq)];
      end
      other = reorder.classify(t, seq, e_before, reorder.held[t] + recent - ((slot >= 0) ? 1 : 0),
                               outcome == ARRIVE_RELOCK_FIRST, 1'b0, target);
      if (other != outcome) begin
        ambiguous++;
        if (outcome == ARRIVE_ACCEPT && other == ARRIVE_WINDOW && slot >= 0) begin
          maybe_slot[slot] = 1'b1;
        end else begin
          note($sformatf("tributary %0d seq %0d: check and release order free, %s taken, %s possible", t, seq,
                         outcome.name(), other.name()));
        end
      end
    end
    entry.id          = 32'(id);
    entry.header_time = 64'(header_time);
    entry.seq         = seq;
    entry.outcome     = 32'(outcome);
    recent_checks[t].push_back(entry);
    while (recent_checks[t].size() > 8) begin
      void'(recent_checks[t].pop_front());
    end
  endfunction

  // After a release, an out-of-window cell whose check the release could
  // have preceded may be in the freed slot
  function automatic void release_seen(int t);
    release_time[t].push_back(cycle);
    while (release_time[t].size() != 0 && release_time[t][0] < cycle - 16) begin
      void'(release_time[t].pop_front());
    end
    foreach (recent_checks[t][k]) begin
      recent_check_t entry;
      int            slot;
      int            id;
      entry = recent_checks[t][k];
      id    = int'(entry.id);
      if (arrival_t'(entry.outcome) != ARRIVE_WINDOW || longint'(entry.header_time) + 14 < cycle ||
          reorder.distance_of(t, entry.seq) >= reorder.size[t]) begin
        continue;
      end
      slot = reorder.slot_of(t, entry.seq);
      if (reorder.slot_state[slot] != SLOT_EMPTY) begin
        continue;
      end
      reorder.slot_state[slot] = whole_data.exists(id) ? SLOT_FULL : SLOT_RESERVED;
      reorder.slot_seq[slot]   = entry.seq;
      reorder.slot_data[slot]  = whole_data.exists(id) ? whole_data[id] : '0;
      reorder.slot_header_time[slot] = longint'(entry.header_time);
      reorder.slot_wait_start[slot]  = -1;
      reorder.slot_outcome[slot] = ARRIVE_WINDOW;
      reorder.held[t]++;
      slot_of_cell[id] = slot;
      trib_of_cell[id] = t;
      maybe_slot[slot] = 1'b1;
      recent_checks[t][k].outcome = 32'(ARRIVE_ACCEPT);
      ambiguous++;
    end
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================

  // A cell that was checked against an uncertain release may or may not be
  // in its slot; the egress port decides, and the counts follow
  function automatic void settle_maybe(int t, bit present);
    int slot;
    slot = reorder.head_slot(t);
    if (!maybe_slot[slot]) begin
      return;
    end
    maybe_slot[slot] = 1'b0;
    if (present && reorder.slot_outcome[slot] == ARRIVE_WINDOW) begin
      reorder.outcome_count[int'(ARRIVE_WINDOW)]--;
      reorder.outcome_count[int'(ARRIVE_ACCEPT)]++;
      reorder.slot_outcome[slot] = ARRIVE_ACCEPT;
    end
    if (!present) begin
      if (reorder.slot_outcome[slot] == ARRIVE_ACCEPT) begin
        reorder.outcome_count[int'(ARRIVE_ACCEPT)]--;
        reorder.outcome_count[int'(ARRIVE_WINDOW)]++;
      end
      reorder.slot_state[slot] = SLOT_EMPTY;
      reorder.held[t]--;
    end
  endfunction

  function automatic bit has_maybe(int t);
    for (int k = 0; k < reorder.size[t]; k++) begin
      if (maybe_slot[reorder.slot_at(t, k)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void egress_cell(int t);
    int head;
    head = reorder.head_slot(t);
    if (eg_lost[t]) begin
      settle_maybe(t, 1'b0);
      if (reorder.head_state(t) != SLOT_EMPTY) begin
        // The skip can be decided before a check only once the head has waited
        // out the loss timeout
        if (reorder.slot_wait_start[head] >= 0 &&
            reorder.slot_header_time[head] + 7 + 24 >= reorder.slot_wait_start[head] + longint'(loss_timeout)) begin
          reorder.head_was_late(t, cycle);
          races++;
        end else begin
          fail($sformatf("tributary %0d skipped seq %0d, whose cell was %s since cycle %0d", t,
                         reorder.expected[t], reorder.head_state(t).name(), reorder.slot_header_time[head]));
          reorder.head_was_late(t, cycle);
        end
      end
      if (!reorder.later_held(t)) begin
        fail($sformatf("tributary %0d skipped seq %0d with no later cell held", t, reorder.expected[t]));
      end else if (!has_maybe(t) && reorder.waiting_since[t] >= 0 &&
                   cycle - reorder.waiting_since[t] < loss_timeout) begin
        fail($sformatf("tributary %0d skipped seq %0d %0d cycles after its wait began, timeout %0d", t,
                       reorder.expected[t], cycle - reorder.waiting_since[t], loss_timeout));
      end
      reorder.skip_head(t, cycle);
      eg_lost_cells[t]++;
      release_seen(t);
      return;
    end

    settle_maybe(t, 1'b1);
    if (reorder.head_state(t) != SLOT_FULL) begin
      fail($sformatf("tributary %0d released a cell while seq %0d is %s", t, reorder.expected[t],
                     reorder.head_state(t).name()));
      return;
    end
    if (reorder.slot_data[head] !== eg_data[t]) begin
      string detail;
      detail = "";
      for (int w = 0; w < CELL_WORDS; w++) begin
        if (word_of(eg_data[t], w) !== word_of(reorder.slot_data[head], w)) begin
          string found;
          found = " unknown";
          for (int k = 0; k < reorder.size[t]; k++) begin
            int c;
            c = reorder.slot_at(t, k);
            for (int v = 0; v < CELL_WORDS; v++) begin
              if (reorder.slot_state[c] == SLOT_FULL && word_of(reorder.slot_data[c], v) === word_of(eg_data[t], w)) begin
                found = $sformatf(" = seq %0d word %0d", reorder.slot_seq[c], v);
              end
            end
          end
          if (found == " unknown") begin
            foreach (sent[header]) begin
              for (int v = 0; v < CELL_WORDS; v++) begin
                if (word_of(sent[header], v) === word_of(eg_data[t], w)) begin
                  found = $sformatf(" = word %0d of sent cell for tributary %0d seq %0d", v, header_dest(header),
                                    header_seq(header));
                end
              end
            end
          end
          detail = {detail, $sformatf(" word %0d%s;", w, found)};
        end
      end
      fail($sformatf("tributary %0d cell seq %0d differs from the cell received:%s", t, reorder.expected[t], detail));
    end
    void'(reorder.release_head(t, cycle));
    eg_cells[t]++;
    release_seen(t);
  endfunction

  function automatic void egress_edge();
    int t;
    if (egr_valid !== 1'b1) begin
      if (egr_valid !== 1'b0) begin
        fail($sformatf("egr_valid is %b", egr_valid));
      end
      return;
    end
    if ($isunknown({egr_trib, egr_sof, egr_lost})) begin
      fail("egress word with unknown tributary, sof or lost");
      return;
    end
    t = int'(egr_trib);
    if (eg_last_word[t] >= 0 && cycle - eg_last_word[t] < 2) begin
      fail($sformatf("tributary %0d egress words in consecutive cycles", t));
    end
    if (t == trace_trib) begin
      $display("trace %0d: egress word sof %0d lost %0d data %h", cycle, egr_sof, egr_lost, egr_data[63:0]);
    end
    if (egr_sof) begin
      if (eg_open[t]) begin
        fail($sformatf("tributary %0d egress sof after %0d words of a cell", t, eg_words[t]));
      end
      eg_open[t]      = 1'b1;
      eg_words[t]     = 0;
      eg_lost[t]      = egr_lost;
      eg_sof_cycle[t] = cycle;
      if (measuring && !egr_lost) begin
        if (window_first[t] < 0) begin
          window_first[t] = cycle;
          window_cells[t] = 1;
        end else begin
          window_cells[t]++;
          window_last[t] = cycle;
        end
      end
    end else if (!eg_open[t]) begin
      fail($sformatf("tributary %0d egress word without a cell start", t));
      return;
    end
    if (egr_lost !== eg_lost[t]) begin
      fail($sformatf("tributary %0d egr_lost changes inside a cell", t));
    end
    if (egr_lost && egr_data !== '0) begin
      fail($sformatf("tributary %0d lost-cell word carries data", t));
    end
    if (measuring) begin
      if (eg_last_word[t] >= 0 && eg_word_count[t] > 0 && cycle - eg_last_word[t] > eg_max_gap[t]) begin
        eg_max_gap[t] = cycle - eg_last_word[t];
      end
      // Gaps while the pool held another cell of t, so that its head was ready
      if (eg_last_word[t] >= 0 && eg_word_count[t] > 0 && eg_stock[t] >= 2 &&
          cycle - eg_last_word[t] > eg_max_stocked_gap[t]) begin
        eg_max_stocked_gap[t] = cycle - eg_last_word[t];
      end
      if (eg_first_word[t] < 0) begin
        eg_first_word[t] = cycle;
      end
      eg_word_count[t]++;
      if (!egr_lost) begin
        window_bits += 256;
      end
    end
    eg_last_word[t] = cycle;
    eg_data[t][256 * eg_words[t] +: 256] = egr_data;
    eg_words[t]++;
    if (eg_words[t] == CELL_WORDS) begin
      eg_open[t] = 1'b0;
      egress_cell(t);
    end
    eg_stock[t] = reorder.held[t];
  endfunction

  // ==========================================================================
  // Every edge
  // ==========================================================================

  always @(posedge clk) begin
    int sofs;
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        packer.reset();
        reorder.reset();
        spray.reset();
        clear_state();
      end else begin
        if (ing_ready !== 1'b0) fail("ing_ready not low in core reset");
        if (egr_valid !== 1'b0) fail("egr_valid not low in core reset");
        if (fab_tx_valid !== 4'h0) fail("fab_tx_valid not low in core reset");
        if (fab_rx_credit !== 4'h0) fail("fab_rx_credit not low in core reset");
        if (fab_up !== 4'h0) fail("fab_up not low in core reset");
      end
      reset_edges++;
    end else begin
      if (in_reset) begin
        in_reset     = 1'b0;
        seen_reset   = 1'b1;
        release_edge = cycle;
      end
      if (seen_reset) begin
        // Release: ing_ready and fab_up rise at edge 3 after rst_n rises, so
        // they are sampled high from edge 4 (release_edge is edge 1)
        if (cycle - release_edge <= 2 && (fab_up !== 4'h0 || ing_ready !== 1'b0)) begin
          fail($sformatf("fab_up %b or ing_ready %b high before edge 3 after rst_n rose", fab_up, ing_ready));
        end
        if (cycle - release_edge == 3 && (fab_up !== 4'hF || ing_ready !== 1'b1)) begin
          fail($sformatf("fab_up %b or ing_ready %b not risen at edge 3 after rst_n rose", fab_up, ing_ready));
        end
        if (cycle - release_edge > 3 && fab_up !== 4'hF) begin
          fail($sformatf("fab_up is %b after the core left reset", fab_up));
        end
        if ($isunknown({ing_ready, egr_valid, fab_tx_valid, fab_rx_credit, fab_up})) begin
          fail("control output unknown after reset");
        end

        for (int p = 0; p < PLANES; p++) begin
          bit up;
          up = fab_up[p] === 1'b1 && peer_registered[p] === 1'b1;
          if (up && !link_up[p]) begin
            link_up_cycle[p] = cycle;
            tx_since_up[p]   = 0;
            credit_time[p].delete();
            credit_held[p].delete();
          end
          if (!up && link_up[p]) begin
            credit_time[p].delete();
            credit_held[p].delete();
            link_down_cycle[p] = cycle;
          end
          link_up[p] = up;
          if (fab_peer_up[p] !== 1'b1 && peer_registered[p] === 1'b1) begin
            peer_fall[p] = cycle;
          end
        end

        ingress_edge();
        sofs = 0;
        for (int p = 0; p < PLANES; p++) begin
          transmit_edge(p, sofs);
          if (fab_tx_valid[p] === 1'b1 && fab_tx_sof[p] === 1'b1) begin
            sofs++;
          end
        end
        ready_edge();
        for (int p = 0; p < PLANES; p++) begin
          receive_edge(p);
        end
        egress_edge();
        model_receive();
        partitions_edge();
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      peer_registered[p] = fab_peer_up[p];
    end
  end

endmodule
