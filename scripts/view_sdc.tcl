# ----------------------------------------------------------------------------
# view_sdc.tcl    one mode's constraints of the top, standing alone
# ----------------------------------------------------------------------------

# The project's constraints source sign-off's port budget procedures and,
# for revision B, revision A's file. The timer writes back the constraints
# as read, with every budget resolved, so the file reads without either.
# All three corners are loaded, so that the register chosen for the mean
# clock arrival is the one nearest the mean at every corner.

source [file join [file dirname [info script]] view_common.tcl]

set corners {slow typical fast}
set mode    $::env(VIEW_MODE)
set output  $::env(VIEW_OUT)
foreach sdc $::env(VIEW_SDC) {
  if {![file isfile $sdc]} {
    error "view_sdc: no $sdc"
  }
}

define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
}
read_level_db
set tree [level_clock_tree]

if {$tree} {
  set ::clock_tree_built 1
  foreach corner $corners {
    set spef [string map [list CORNER $corner] $::env(VIEW_SPEF)]
    if {![file isfile $spef]} {
      error "view_sdc: no $spef"
    }
    read_spef -corner $corner $spef
  }
}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}

file delete $output
write_sdc -no_timestamp -digits 3 $output.tmp

# Banner, then the timer's text
set source [open $output.tmp]
set text   [read $source]
close $source
file delete $output.tmp
set files  [lmap sdc $::env(VIEW_SDC) {file tail $sdc}]
set clocks [expr {$tree ? "budgets from the mean clock arrival of the built tree" : "ideal clocks, no tree in the database"}]
set banner [join [list \
  "# [string repeat - 76]" \
  "# [file tail $output]    $::env(VIEW_LEVEL) $mode mode, revision $::env(VIEW_REVISION)" \
  "# [string repeat - 76]" \
  "" \
  "# Written by make views (scripts/view_sdc.tcl) from [join $files {, }] on" \
  "# [file tail $::env(VIEW_ODB)], $clocks." \
  "" ""] \n]

set channel [open $output w]
puts -nonewline $channel "$banner$text"
close $channel
written $output
