# ----------------------------------------------------------------------------
# abstract.tcl    partition LEF and one corner's timing view
# ----------------------------------------------------------------------------

# One corner is loaded in each session, because with several the fast view
# takes the slow corner's clock to output and hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# The level's constraints without the driving cell, which the timing model
# would otherwise count into every arc from the clock port
set source [open $::env(PROJECT_DIR)/$::env(FUNC_SDC)]
set text   [read $source]
close $source
set text [regsub -all -line {^set_driving_cell .*$} $text ""]
file mkdir $::env(ABSTRACT_DIR)
set views_sdc $::env(ABSTRACT_DIR)/views_$::env(ABSTRACT_CORNER).sdc
set output [open $views_sdc w]
puts $output $text
close $output
read_sdc $views_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# A built tree gives the model its insertion delay
if {[regexp {^[456]_} [file tail $::env(ABSTRACT_ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
