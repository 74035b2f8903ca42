# ----------------------------------------------------------------------------
# sar_ingress.toml    sign-off configuration of the sar_ingress partition
# ----------------------------------------------------------------------------

include = "signoff/sar_ingress.limits.toml"
design  = "designs/sar_ingress.json"

# About 130,000 placed cells, so every tool's time-out is stretched twofold
patience = 2

# The database is the final one; -D stage=4_cts reads an earlier stage's
# database for a look at the netlist checks before routing
[vars]
stage = "6_final"

[files]
synth = "build/sar_ingress/results/asap7/sar_ingress/base/1_synth.v"
odb   = "build/sar_ingress/results/asap7/sar_ingress/base/$stage.odb"
gds   = "build/sar_ingress/results/asap7/sar_ingress/base/6_final.gds"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The sprayer's registers have fields in bits 0, 1 and 4 only
[[allow]]
what   = "constant_output"
names  = ["rb_rdata_spray[2]", "rb_rdata_spray[3]", "rb_rdata_spray[5]", "rb_rdata_spray[6]", "rb_rdata_spray[7]", "rb_rdata_spray[8]", "rb_rdata_spray[9]", "rb_rdata_spray[10]", "rb_rdata_spray[11]", "rb_rdata_spray[12]", "rb_rdata_spray[13]", "rb_rdata_spray[14]", "rb_rdata_spray[15]", "rb_rdata_spray[16]", "rb_rdata_spray[17]", "rb_rdata_spray[18]", "rb_rdata_spray[19]", "rb_rdata_spray[20]", "rb_rdata_spray[21]", "rb_rdata_spray[22]", "rb_rdata_spray[23]", "rb_rdata_spray[24]", "rb_rdata_spray[25]", "rb_rdata_spray[26]", "rb_rdata_spray[27]", "rb_rdata_spray[28]", "rb_rdata_spray[29]", "rb_rdata_spray[30]", "rb_rdata_spray[31]"]
reason = "read-back bits of TX_CAL_CTRL and TX_CAL that the register map leaves empty (salina_sar interface, section 12.2) read as zero; csr returns them as zeros at the top"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sar_ingress_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sar_ingress_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is driven and loaded as at the chip's pins. The budgets of the
# partition's ports follow the floorplan and are derived in the
# specification, section 12; the SDC gives each, and these entries hold
# the SDC to them.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.386]
output_ns = [0.0, 0.386]

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.694]
output_ns = [0.0, 0.694]

[[timing.port]]
name      = ["rb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.210]

[[timing.port]]
name      = ["cnt_*"]
modes     = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name      = ["time_*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = ["rst_*"]
modes     = ["func"]
input_ns  = [0.0, 0.090]

[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.3864]
output_ns = [0.0, 0.3864]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The bench is the top's, so it builds sar_egress's SRAMs as well
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"
