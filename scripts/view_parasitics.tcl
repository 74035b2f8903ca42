# ----------------------------------------------------------------------------
# view_parasitics.tcl    netlist or one corner's SPEF of a level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] view_common.tcl]

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_level_db
file mkdir $::env(VIEW_DIR)

# Netlist without physical-only cells
if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog -remove_cells [physical_masters] $::env(VIEW_NETLIST)
  written $::env(VIEW_NETLIST)
}

# Parasitics
# The platform's extraction rules hold a single process corner, so the
# slow, typical and fast SPEFs of a routed level carry the same RC. A
# database without wires takes the placement estimate, for trials only.
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  file delete $spef
  if {[level_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    set kind "extracted with the platform's rules"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    set kind "placement estimate, no routing in the database"
  }
  written $spef
  puts "view_parasitics: $::env(VIEW_ODB), $corner, $kind"
}
