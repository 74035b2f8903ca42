# ----------------------------------------------------------------------------
# pdn.tcl    power grid on M1, M2, M8 and M9
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins. Signal routing ends at M7, so
# M9 carries power only and can be wide. Each strap reaches the followpins
# it crosses by a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0

# The stacks take a cut pitch of 0.114 um on every via layer: the default
# arrays leave 34 nm between V6 cuts and 57 nm between V8 cuts, under the
# kit's spacing. Each stack is two cuts wide. A stack as wide as the strap
# puts a 2 um bar on M3 to M7 at every followpin it feeds, which left no
# vertical track in 37% of the core and most of the overflow on M3.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The M8 straps run east to west over the macros only. Over the rows they
# would lie along the followpins and cut every followpin of the other net
# beneath them off from the M9 stacks. The fakeram supply pins also run east
# to west, on M4, and reach the M9 straps by via stacks.
#
# Where an M8 strap lies over a supply pin of its net, a stack joins them
# along the macro's width. On the first egress placement this took the
# egress context macro from 1.72% to 1.40% of VDD and the loop state macro
# from 1.72% to 1.17%, under the partition's 1.6% (run r35).
#
# Where an M9 strap crosses a supply pin, the stack between them is two cuts
# wide, as in the core grid: a stack as wide as the strap left 2 um pads on
# M5 to M7, wider than M7's 640 nm in x (rule M7.W.2, 68 markers on the
# routed sar_ingress of run r46).
#
# Each stack is a bar on M5 to M7 across the macro, which no vertical wire
# crosses. A bar at a macro's top edge walled in the signal pins beside it,
# and the read data of the pool banks overflowed there (85 tracks in run
# r38), so each master takes its own strap offset (um to the first strap's
# centre) and spacing, which keep both edges clear by 2 um.
#                master              offset  spacing
set sram_straps {fakeram7_256x256    4.2     3.8
                 fakeram7_64x256     5.4     2.0
                 fakeram_256x64      3.0     2.0
                 fakeram7_128x64     3.4     2.0}

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed [[$inst getMaster] getName]
  }
}

foreach {master offset spacing} $sram_straps {
  if {$master ni $placed} {
    continue
  }
  define_pdn_grid -name sram_$master -macro -cells $master -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid sram_$master -layer M8 -width 1.6 -spacing $spacing -pitch 10.8 -offset $offset

  add_pdn_connect -grid sram_$master -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
  add_pdn_connect -grid sram_$master -layers {M8 M9} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid sram_$master -layers {M4 M8} -cut_pitch {0.114 0.114}
}

foreach master [lsort -unique $placed] {
  if {[lsearch -exact $sram_straps $master] < 0} {
    error "pdn: macro $master has no strap offset"
  }
}
