# ----------------------------------------------------------------------------
# flat_timing.tcl    timing of the three levels joined, one corner
# ----------------------------------------------------------------------------

# Run by OpenSTA: sta -no_init -no_splash -threads 2 -exit flat_timing.tcl

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set work   $::env(FLAT_WORK)
set here   [file dirname [file normalize [info script]]]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "flat_timing: miss: $text"
}

proc verdict {text} {
  if {[llength $::misses]} {
    puts "flat_timing: FAIL, $::mode at $::corner: [join $::misses {; }]"
    exit 1
  }
  puts "flat_timing: PASS, $::mode at $::corner: $text"
  exit 0
}

proc named {file} {
  return [expr {$file eq "" ? "" : " ($file)"}]
}

proc ps {value} {
  return [format %.1f $value]
}

# The levels, each with its instance path, netlist and parasitics
set levels {
  salina_sar  {path ""          netlist FLAT_TOP_NETLIST     spef FLAT_TOP_SPEF}
  sar_ingress {path u_ingress   netlist FLAT_INGRESS_NETLIST spef FLAT_INGRESS_SPEF}
  sar_egress  {path u_egress    netlist FLAT_EGRESS_NETLIST  spef FLAT_EGRESS_SPEF}
}

proc input {level key} {
  set name [dict get $::levels $level $key]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

if {[catch {

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "FLAT_CORNER must be slow or fast and FLAT_MODE func or shift"
}
set tag     [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set groups  {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavour {L SL} {
  dict for {group release} $groups {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release
  }
}

# The SRAMs have a typical view only, which serves at both corners
foreach name {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------

foreach level [dict keys $levels] {
  set netlist [input $level netlist]
  if {$netlist eq "" || ![file isfile $netlist]} {
    miss "no netlist of $level[named $netlist]"
    verdict ""
  }
  read_verilog $netlist
  puts "flat_timing: $level netlist $netlist"
}
link_design salina_sar

foreach level {sar_ingress sar_egress} {
  set path  [dict get $levels $level path]
  set cells [get_cells -quiet $path]
  if {![llength $cells] || ![get_property $cells is_hierarchical] || [get_property $cells ref_name] ne $level} {
    miss "$path is not linked to a netlist of $level"
  }
}

# Every leaf instance must have a Liberty cell of the corner
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr masters [get_property $cell ref_name]
  }
}
set unlinked 0
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    incr unlinked $count
    puts "flat_timing: $count instances of $master have no Liberty cell"
  }
}
if {$unlinked} {
  miss "$unlinked instances without a Liberty cell"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The levels' SPEFs are joined at the partition pins first, because OpenSTA
# times a net that crosses a pin on the parasitics of its top-level net
# alone and drops the partition's side.
set joiner [list python3 $here/flat_spef.py --out $work/spef_$corner]
set top_spef [input salina_sar spef]
if {$top_spef eq "" || ![file isfile $top_spef]} {
  miss "no SPEF of salina_sar[named $top_spef]"
} else {
  lappend joiner --top $top_spef
}
set annotated {}
foreach level {sar_ingress sar_egress} {
  set spef [input $level spef]
  if {$spef eq "" || ![file isfile $spef]} {
    miss "no SPEF of $level[named $spef]"
  } else {
    lappend joiner --level [dict get $levels $level path]=$spef
    lappend annotated $level
  }
}
puts [exec {*}$joiner]
if {"--top" in $joiner} {
  read_spef $work/spef_$corner/top.spef
}
foreach level {sar_ingress sar_egress} {
  set path [dict get $levels $level path]
  if {$level in $annotated} {
    read_spef -path $path $work/spef_$corner/$path.spef
  }
}

# Annotated share by level, counted as drivers without full parasitics
# against the level's nets
set least [expr {[info exists ::env(FLAT_MIN_ANNOTATED)] ? $::env(FLAT_MIN_ANNOTATED) : 99.0}]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare  {salina_sar 0 sar_ingress 0 sar_egress 0}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set level salina_sar
  if {[string match u_ingress/* $driver]} {
    set level sar_ingress
  } elseif {[string match u_egress/* $driver]} {
    set level sar_egress
  }
  dict incr bare $level
}
puts "\nParasitics by level"
puts [format "%-12s %9s %12s %10s" Level Nets "Unannotated" "Annotated"]
foreach level [dict keys $levels] {
  set path  [dict get $levels $level path]
  set nets  [llength [get_nets [expr {$path eq "" ? "*" : "$path/*"}]]]
  set share [expr {$nets ? 100.0 * ($nets - [dict get $bare $level]) / $nets : 0.0}]
  puts [format "%-12s %9d %12d %9.2f%%" $level $nets [dict get $bare $level] $share]
  if {$share < $least} {
    miss [format "%s annotated %.2f%% of its nets, under %.1f%%" $level $share $least]
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode, clocks as after the tree
# ----------------------------------------------------------------------------

# Without a built tree in every level the clocks stay ideal, which no
# flat run may pass
source $here/clock_network.tcl
set most [expr {[info exists ::env(FLAT_MAX_FANOUT)] ? $::env(FLAT_MAX_FANOUT) : 64}]
set network [clock_network clk]
dict with network {}
puts "\nClock tree of clk: $buffers buffers, $gates gates, $levels levels, at most $fanout sinks a net"
set clocks [expr {$buffers > 0 && $fanout <= $most ? "propagated" : "ideal"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} else {
  miss "no clock tree on clk ($buffers buffers, $fanout sinks on one net), timed with ideal clocks"
}
read_sdc [file dirname $here]/constraints/$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Path groups by interface
# ----------------------------------------------------------------------------

group_path -name ingress_in  -from [get_ports {ing_valid ing_trib[*] ing_bytes[*] ing_data[*]}]
group_path -name ingress_out -to   [get_ports ing_ready]
group_path -name egress_out  -to   [get_ports {egr_*}]
group_path -name fabric_in   -from [get_ports {fab_tx_credit[*] fab_rx_valid[*] fab_rx_sof[*] fab_rx_data[*] fab_peer_up[*]}]
group_path -name fabric_out  -to   [get_ports {fab_tx_valid[*] fab_tx_sof[*] fab_tx_data[*] fab_rx_credit[*] fab_up[*]}]
group_path -name time_base   -from [get_ports {tbase_time[*]}]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
group_path -name sram_read   -from $sram_cells
group_path -name sram_write  -to   [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
group_path -name apb         -from [get_clocks apb_pclk] -to [get_clocks apb_pclk]
group_path -name crossing    -from [get_clocks clk] -to [get_clocks apb_pclk]
group_path -name crossing    -from [get_clocks apb_pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Slack by path group and by clock
# ----------------------------------------------------------------------------

set report $work/flat_timing_${mode}_$corner.rpt
set output [open $report w]
puts $output "Flat timing, $mode mode, $corner corner, clocks $clocks"
close $output

set worst {max {} min {}}
foreach {side label} {max setup min hold} {
  set by_clock [dict create]
  puts "\n[string totitle $label] by path group"
  puts [format "%-14s %10s %12s %9s" Group "WNS (ps)" "TNS (ps)" Failing]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set wns   [get_property [lindex $paths 0] slack]
    set tns   0.0
    set count 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        continue
      }
      set tns [expr {$tns + $slack}]
      incr count
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "(none)" : [get_name $clock]}]
      dict lappend by_clock $clock $slack
    }
    puts [format "%-14s %10s %12s %9d" $group [ps $wns] [ps $tns] $count]
    if {[dict get $worst $side] eq "" || $wns < [dict get $worst $side]} {
      dict set worst $side $wns
    }
  }

  puts "\n[string totitle $label] by capturing clock"
  puts [format "%-14s %10s %12s %9s" Clock "WNS (ps)" "TNS (ps)" Failing]
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set paths [find_timing_paths -to $clock -path_delay $side -group_path_count 1]
    set wns   [expr {[llength $paths] ? [ps [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
    set slacks [expr {[dict exists $by_clock $name] ? [dict get $by_clock $name] : {}}]
    set tns   [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    puts [format "%-14s %10s %12s %9d" $name $wns [ps $tns] [llength $slacks]]
  }
  report_checks -path_delay $side -group_path_count 1 -format end >> $report
  report_checks -path_delay $side -group_path_count 1 -fields {cap slew input_pin} -digits 1 >> $report
}

# ----------------------------------------------------------------------------
# Paths across the partition pins
# ----------------------------------------------------------------------------

set count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
proc level_of {name} {
  if {[string match u_ingress/* $name]} {
    return sar_ingress
  } elseif {[string match u_egress/* $name]} {
    return sar_egress
  }
  return salina_sar
}
foreach {side label} {max setup min hold} {
  puts "\nWorst $label paths across a partition pin"
  puts [format "%10s  %-12s %-12s %s" "Slack (ps)" "Start level" "End level" "Startpoint, endpoint"]
  set seen {}
  foreach path {u_ingress u_egress} {
    set pins [get_pins -filter "name != clk" $path/*]
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $end startpoint]]
      set to   [get_full_name [get_property $end endpoint]]
      if {[dict exists $seen $from,$to]} {
        continue
      }
      dict set seen $from,$to [list [get_property $end slack] $from $to]
    }
    report_checks -through $pins -path_delay $side -group_path_count 1 -fields {cap slew input_pin} -digits 1 >> $report
  }
  set rows [lsort -real -index 0 [dict values $seen]]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack from to
    puts [format "%10s  %-12s %-12s %s, %s" [ps $slack] [level_of $from] [level_of $to] $from $to]
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> unconstrained
set output [open $report a]
puts $output $text
close $output
puts "\nUnconstrained endpoints: $unconstrained (listed in $report)"
if {$unconstrained} {
  miss "$unconstrained unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set setup [dict get $worst max]
set hold  [dict get $worst min]
if {$setup eq "" || $hold eq ""} {
  miss "no constrained path"
} else {
  if {$setup < 0} {
    miss "setup WNS [ps $setup] ps"
  }
  if {$hold < 0} {
    miss "hold WNS [ps $hold] ps"
  }
}
verdict "setup WNS [ps $setup] ps, hold WNS [ps $hold] ps"

} message]} {
  puts "flat_timing: FAIL, $mode at $corner: $message"
  exit 1
}
