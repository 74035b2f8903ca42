# ----------------------------------------------------------------------------
# salina_sar_b.toml    sign-off configuration of salina_sar, revision B
# ----------------------------------------------------------------------------

include = "signoff/salina_sar_b.limits.toml"
design  = "design.json"

# The top's own cells are few, but sign-off reads the partitions' layouts
# with it, so every tool's time-out is stretched fourfold
patience = 4

# Revision B is the ECO of make eco-b on the top's final database, which
# writes eco_b.odb in the revb folder. -D start=3_place judges a trial on
# an earlier stage, and -D views=3_place the partitions' placed views that
# such a top was built on. No target writes revision B's GDS yet.
[vars]
start = "6_final"
stage = "eco_b"
views = "6_final"

[files]
synth = "build/salina_sar/results/asap7/salina_sar/base/1_synth.v"
odb   = "build/salina_sar/results/asap7/salina_sar/revb/$stage.odb"
gds   = "build/salina_sar/results/asap7/salina_sar/revb/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------

# The grid's straps and their vias on M8 and M9 are the only wires above
# the signal layers. The egress pins move, so their neighbours on the west
# and south edges change in the pin order, and egr_valid's reset gate
# moves beside the new pin. The gate carries its name in the top's
# netlist and must follow it. Filler cells are taken out and put back
# around the new repeaters.
[frozen]
start  = "build/salina_sar/results/asap7/salina_sar/base/$start.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["egr_*", "ing_data[0]", "tbase_time[47]", "_10831_", "FILLER*"]
reason = "revision B moves the egress pins to the south edge and egr_valid's reset gate beside the new pin; filler cells are removed and inserted again around the repeaters"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Hardened partitions, simulated as their RTL
[[macro]]
name = "sar_ingress"
lef  = "build/sar_ingress/views/$views/sar_ingress.lef"
gds  = "build/sar_ingress/results/asap7/sar_ingress/base/6_final.gds"
lib  = { slow = "build/sar_ingress/views/$views/sar_ingress_slow.lib", typical = "build/sar_ingress/views/$views/sar_ingress_typical.lib", fast = "build/sar_ingress/views/$views/sar_ingress_fast.lib" }

[[macro]]
name = "sar_egress"
lef  = "build/sar_egress/views/$views/sar_egress.lef"
gds  = "build/sar_egress/results/asap7/sar_egress/base/6_final.gds"
lib  = { slow = "build/sar_egress/views/$views/sar_egress_slow.lib", typical = "build/sar_egress/views/$views/sar_egress_typical.lib", fast = "build/sar_egress/views/$views/sar_egress_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
reason = "asynchronous resets, each released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.apb_up", "u_apb_slave.cross_req", "u_csr.core_up", "u_csr.cross_ack"]
reason = "four-phase request and acknowledge of the APB crossing, and each domain's out-of-reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.cross_write", "u_apb_slave.cross_addr", "u_apb_slave.cross_wdata"]
reason = "held from the request's rise until the acknowledge returns; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.cross_rdata", "u_csr.cross_err"]
reason = "held from the acknowledge's rise until the request falls; APB takes them on the synchronized acknowledge"
