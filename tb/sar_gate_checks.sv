// ----------------------------------------------------------------------------
// sar_gate_checks.sv    bench checks behind the clock gate enables
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Skid ring: no port word while all three entries are full
// ============================================================================

module ing_port_ring_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] count,
  input  logic       port_valid
);

  import sar_tb_pkg::*;

  always @(posedge clk) begin
    if (!rst && count == 2'd3 && port_valid) begin
      fail("ing_port: word in the port flops while the skid ring is full");
    end
  end

endmodule

// ============================================================================
// Position-3 buffers: a busy buffer takes exactly the residues of must_valid
// ============================================================================

module cell_asm_must_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] busy,
  input  logic       res_valid,
  input  logic       res_half,
  input  logic       must_valid,
  input  logic       must_half
);

  import sar_tb_pkg::*;

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst && busy[4 * h + 3]
          && ((res_valid && res_half == h[0]) != (must_valid && must_half == h[0]))) begin
        fail($sformatf("cell_asm: residue write to the busy position-3 buffer of half %0d differs from must_valid", h));
      end
    end
  end

endmodule

// ============================================================================
// Pool bank output registers: clocked and cleared at every edge in reset
// ============================================================================

// Each bank's gate takes its reset from a copy of its own, not from the copy
// that clears the register. The ports cannot show a gate that stays shut in
// reset, because the register is already clear whenever bank_read_q and
// bank_held are low, so the gated clocks are watched here. The first edge
// is skipped, because the two copies hold unrelated power-up values before it.
module pool_bank_reset_check #(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic [BANKS-1:0] bank_rst,
  input  logic [BANKS-1:0] bank_clk,
  input  logic [BANKS-1:0] bank_clear
);

  import sar_tb_pkg::*;

  bit               started = 1'b0;
  logic [BANKS-1:0] in_reset = '0;
  logic [BANKS-1:0] clocked  = '0;

  always @(posedge clk) begin
    in_reset <= started ? bank_rst : '0;
    started  <= 1'b1;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    always @(posedge bank_clk[k]) begin
      clocked[k] = 1'b1;
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (in_reset[k] && !clocked[k]) begin
        fail($sformatf("pool: bank %0d output register not clocked at an edge in reset", k));
      end else if (in_reset[k] && !bank_clear[k]) begin
        fail($sformatf("pool: bank %0d output register not clear after an edge in reset", k));
      end
    end
    clocked = '0;
  end

endmodule

bind ing_port ing_port_ring_check u_ring_check (
  .clk        (clk),
  .rst        (rst),
  .count      (count),
  .port_valid (port_valid)
);

bind cell_asm cell_asm_must_check u_must_check (
  .clk        (clk),
  .rst        (rst),
  .busy       (busy),
  .res_valid  (res_valid),
  .res_half   (res_half),
  .must_valid (must_valid),
  .must_half  (must_half)
);

bind pool pool_bank_reset_check u_bank_reset_check (
  .clk        (clk),
  .bank_rst   (bank_rst),
  .bank_clk   ({g_bank_reg[7].bank_clk, g_bank_reg[6].bank_clk, g_bank_reg[5].bank_clk, g_bank_reg[4].bank_clk,
                g_bank_reg[3].bank_clk, g_bank_reg[2].bank_clk, g_bank_reg[1].bank_clk, g_bank_reg[0].bank_clk}),
  .bank_clear ({g_bank_reg[7].data_q == '0, g_bank_reg[6].data_q == '0, g_bank_reg[5].data_q == '0,
                g_bank_reg[4].data_q == '0, g_bank_reg[3].data_q == '0, g_bank_reg[2].data_q == '0,
                g_bank_reg[1].data_q == '0, g_bank_reg[0].data_q == '0})
);
