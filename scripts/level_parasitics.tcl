# ----------------------------------------------------------------------------
# level_parasitics.tcl    netlist and parasitics of one level's database
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "level_parasitics: no block in $::env(LEVEL_ODB)"
}

# Libraries
# The wire parasitics do not depend on the corner, so the slow libraries
# serve for both.
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavour {L SL} {
  dict for {group release} $groups {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release
  }
}
foreach name {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LEVEL_NETLIST)

# Parasitics
# A routed database is extracted, as the final stage does. Earlier stages
# take the placement estimate.
set stage [scan [file tail $::env(LEVEL_ODB)] %d]
if {$stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(LEVEL_SPEF)
  puts "level_parasitics: extracted $::env(LEVEL_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
  puts "level_parasitics: placement estimate $::env(LEVEL_SPEF)"
}
