# ----------------------------------------------------------------------------
# ci_checks.tcl    constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an open supply pin.

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The functional mode is checked for unconstrained endpoints. In the shift
# mode OpenSTA passes no edge through a clock gate whose SE is held high,
# so every gated register reads as unclocked there; that mode is checked
# for its names only, and sign-off times it.
foreach mode {func shift} {
  set sdc [string map [list func $mode] $::env(FUNC_SDC)]
  utl::teeStringBegin
  read_sdc $::env(PROJECT_DIR)/$sdc
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-.*(not found|matched nothing|no objects|empty).*$} $text]
  verdict [expr {$unmatched == 0}] "$sdc: every name matches ($unmatched warnings)"

  if {$mode eq "func"} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set issues [regexp -all -line {^Warning: There (is|are) [0-9]+} $text]
    verdict [expr {$issues == 0}] "$mode: check_setup finds no unconstrained endpoint, unclocked register or loop"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# SRAMs by partition, and the two partitions in the top
set expected [dict get {sar_ingress 11 sar_egress 12 salina_sar 2} $::env(DESIGN_NAME)]
verdict [expr {[llength $macros] == $expected}] "$expected macros ([llength $macros])"
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set legal [expr {$legal && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]}]
  set legal [expr {$legal && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set legal [expr {$legal && $x % $grid == 0 && $y % $grid == 0}]
  set legal [expr {$legal && [$inst getOrient] in {R0 MY MX R180}}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] \
        && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      set legal 0
    }
  }
  verdict $legal "macro $name is fixed, on grid, in the core and clear of other macros"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open]}] "every supply pin is on its supply net ([llength $open] open)"
foreach pin [lrange $open 0 9] {
  puts "      $pin"
}

# Before detailed placement only fixed instances (macros, taps) sit on the
# rails, so the grid is checked as at floorplan; sign-off checks the rest.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict $ok "$net grid reaches every macro and tap and has no floating shape"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "ci_checks: $failures failed"
  exit 1
}
puts "ci_checks: all passed"
