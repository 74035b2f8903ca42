# ----------------------------------------------------------------------------
# partitions.tcl    sar_ingress and sar_egress in the top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macro_place.tcl

# Ingress in the north sub-strip, egress in the south sub-strip above the
# top margin, with the top channel between them
foreach {pattern master origin} [list \
  u_ingress sar_ingress $::env(INGRESS_ORIGIN) \
  u_egress  sar_egress  $::env(EGRESS_ORIGIN)] {
  set inst [find_macro $pattern $master]
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The M6 and M7 obstructions of each partition, corridor and landings
# included, as the top's own routing obstructions. The partition's LEF in
# the top has none on those layers, because the global router closes the
# corridor of a macro's own obstructions (flow/abstract.tcl).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match *_top.lef $lef]} {
    continue
  }
  set name   [string range [file tail $lef] 0 end-8]
  set full   [file join [file dirname $lef] $name.lef]
  set inst   [find_macro * $name]
  lassign [$inst getOrigin] x0 y0
  set source [open $full]
  set text   [read $source]
  close $source
  set count  0
  foreach layer {M6 M7} {
    if {![regexp "    LAYER $layer ;\n((?:     RECT  \[^\n\]*\n)+)" $text -> rects]} {
      error "partitions: no $layer obstruction in $full"
    }
    foreach {- a b c d} [regexp -all -inline {RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $rects] {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x0 + round($a * $dbu)}] [expr {$y0 + round($b * $dbu)}] \
        [expr {$x0 + round($c * $dbu)}] [expr {$y0 + round($d * $dbu)}]
      incr count
    }
  }
  puts "partitions: $count M6 and M7 obstructions over [$inst getName]"
}
