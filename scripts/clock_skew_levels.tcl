# ----------------------------------------------------------------------------
# clock_skew_levels.tcl    clock arrival at every sink of all levels
# ----------------------------------------------------------------------------

# Run by clock_skew.py through OpenSTA, one corner a session. Prints the
# same TREE, PARASITICS, SINK and SINKS lines as clock_skew.tcl, on the three
# levels' netlists joined under salina_sar.

set corner  $::env(SKEW_CORNER)
set clock   $::env(SKEW_CLOCK)
set here    [file dirname [file normalize [info script]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set tag    [dict get {slow SS fast FF} $corner]
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavour {L SL} {
  dict for {group release} $groups {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release
  }
}
foreach name {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design salina_sar
foreach {path level} {u_ingress sar_ingress u_egress sar_egress} {
  set cells [get_cells -quiet $path]
  if {![llength $cells] || ![get_property $cells is_hierarchical] || [get_property $cells ref_name] ne $level} {
    error "clock_skew: $path is not linked to a netlist of $level"
  }
}

# ----------------------------------------------------------------------------
# Clock network from the port
# ----------------------------------------------------------------------------

if {![llength [get_ports -quiet $clock]]} {
  error "clock_skew: no port $clock"
}
source $here/clock_network.tcl
set network [clock_network $clock]
dict with network {}
puts "TREE buffers $buffers gates $gates levels $levels fanout $fanout"
if {$buffers == 0 || $fanout > $::env(SKEW_MAX_FANOUT)} {
  exit
}

# ----------------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------------

create_clock -name $clock -period 1000 [get_ports $clock]
set_propagated_clock [get_clocks $clock]

# Joined at the partition pins, as for flat timing
set spef_dir $::env(SKEW_WORK)/spef_$corner
puts [exec python3 $here/flat_spef.py --out $spef_dir --top $::env(SKEW_TOP_SPEF) \
  --level u_ingress=$::env(SKEW_INGRESS_SPEF) --level u_egress=$::env(SKEW_EGRESS_SPEF)]
read_spef $spef_dir/top.spef
read_spef -path u_ingress $spef_dir/u_ingress.spef
read_spef -path u_egress $spef_dir/u_egress.spef
puts "PARASITICS spef joined in $spef_dir"

# ----------------------------------------------------------------------------
# Arrival at each sink
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set name   [get_full_name $pin]
  set macro  [string match fakeram* [get_property [$pin instance] ref_name]]
  if {$path eq "NULL"} {
    puts "SINK $name $macro none"
  } else {
    puts [format "SINK %s %d %.3f" $name $macro [expr {[$path arrival] * 1e12}]]
  }
}
puts "SINKS [llength $sinks]"
