# ------------------------------------------------------------------
# salina_sar_b.limits.toml    salina_sar top-level targets, revision B
# ------------------------------------------------------------------

# The top's targets with the egress and fabric budgets of revision B.
# Revision A's file is not included, because its port entries would come
# first and bind, and the budgets below would not be held.

kind  = "block"
kit   = "asap7"
cells = 14000               # ceiling: twice the top's own planned 7,000 cells

[limits]
ir_drop_pct = 0.4           # the top's share of 2% per rail; each partition has 1.6

[routing]
top_layer        = "M7"     # signal on M1 to M7
top_supply_layer = "M9"     # power on M8 to M9

[power]
corner = "SS"               # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_64x256  = 1.6
macro_mw.fakeram_256x64   = 1.2
macro_mw.fakeram7_128x64  = 0.7

[timing]
max_delay_ns = 0.941        # crossings and asynchronous inputs: one core period

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Ports: drive and load, then revision B budgets by interface
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = ["egr_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name      = ["tbase_*"]
modes     = ["func"]
input_ns  = [0.0, 0.329]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------
# Goals measured by the testbench's workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_payload_gbps"       # FIGURE payload_gbps: egress payload rate
min    = 200

[[goal]]
figure = "bench_header_cycles"      # FIGURE header_cycles: worst header latency
max    = 11
