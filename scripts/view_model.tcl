# ----------------------------------------------------------------------------
# view_model.tcl    top's timing model of one corner, and its LEF
# ----------------------------------------------------------------------------

# One corner is loaded in the session, because with several the fast model
# takes the slow corner's clock to output (as the partitions' views).

source [file join [file dirname [info script]] view_common.tcl]

set corner $::env(VIEW_CORNER)
set level  $::env(VIEW_LEVEL)
set spef   $::env(VIEW_SPEF)
foreach file [list $::env(VIEW_SDC) $spef] {
  if {![file isfile $file]} {
    error "view_model: no $file"
  }
}

read_corner_libraries $corner
read_level_db
file mkdir $::env(VIEW_DIR)

# The stand-alone constraints without the driving cell, which the model
# would otherwise count into every arc from the clock port
set source [open $::env(VIEW_SDC)]
set text   [read $source]
close $source
set text [regsub -all -line {^set_driving_cell .*$} $text ""]
set model_sdc $::env(VIEW_DIR)/model_$corner.sdc
set output [open $model_sdc w]
puts $output $text
close $output
read_sdc $model_sdc
read_spef $spef

if {[level_clock_tree]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(VIEW_DIR)/${level}_$corner.lib
file delete $lib_file
write_timing_model -library_name ${level}_$corner $lib_file
written $lib_file

# Abstract with the placed pins
if {[info exists ::env(VIEW_LEF)]} {
  file delete $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  written $::env(VIEW_LEF)
  set source [open $::env(VIEW_LEF)]
  set pins   [regexp -all -line {^\s*PIN } [read $source]]
  close $source
  set ports  [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $ports} {
    error "view_model: $::env(VIEW_LEF) has $pins pins for $ports ports"
  }
  puts "view_model: $pins pins in $::env(VIEW_LEF)"
}
