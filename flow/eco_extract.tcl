# ----------------------------------------------------------------------------
# eco_extract.tcl    SPEF of the routed database before the ECO
# ----------------------------------------------------------------------------

# Extraction rewrites every wire of the database in its own order, after
# which the detailed router loses the pins of nets it did not reroute
# ("pin not visited", then a crash). The ECO therefore extracts its start in
# this session of its own, and its result only after writing it.

if {![file exists $::env(ECO_INPUT)]} {
  puts "eco: FAIL, no routed database $::env(ECO_INPUT)"
  exit 1
}
read_db $::env(ECO_INPUT)

# The platform's extraction rules hold one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(ECO_SPEF)]
write_spef $::env(ECO_SPEF)
