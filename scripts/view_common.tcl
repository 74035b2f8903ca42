# ----------------------------------------------------------------------------
# view_common.tcl    libraries and database state for hand-off views
# ----------------------------------------------------------------------------

set view_kit_corner {slow SS typical TT fast FF}

# Kit and SRAM Liberty of one corner, then the partitions' own views of
# that corner when the top is read. VIEW_PARTITION_LIBS holds one file name
# per partition with CORNER in place of the corner.
proc corner_libraries {corner} {
  if {![dict exists $::view_kit_corner $corner]} {
    error "views: corner $corner is not slow, typical or fast"
  }
  set tag     [dict get $::view_kit_corner $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set groups  {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set files {}
  foreach flavour {L SL} {
    dict for {group release} $groups {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release
    }
  }

  # The SRAMs have a typical view only, which serves at every corner
  foreach name {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
    lappend files $lib_dir/$name.lib
  }

  if {[info exists ::env(VIEW_PARTITION_LIBS)]} {
    foreach pattern $::env(VIEW_PARTITION_LIBS) {
      lappend files [string map [list CORNER $corner] $pattern]
    }
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "views: no Liberty $file"
    }
  }
  return $files
}

# Into the session's one corner, or into the named one of several
proc read_corner_libraries {corner {timer_corner ""}} {
  foreach file [corner_libraries $corner] {
    if {$timer_corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $timer_corner $file
    }
  }
}

proc read_level_db {} {
  if {![file isfile $::env(VIEW_ODB)]} {
    error "views: no database $::env(VIEW_ODB)"
  }
  read_db $::env(VIEW_ODB)
  if {[ord::get_db_block] eq "NULL"} {
    error "views: no block in $::env(VIEW_ODB)"
  }
}

# Database state
# Routed means that signal nets carry wires, and a clock tree that the
# tree builder's buffers are present. Either is read from the database
# itself, because revision B's database is named eco_b whatever its stage.
proc level_routed {} {
  set looked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      return 1
    }
    if {[incr looked] > 2000} {
      break
    }
  }
  return 0
}

proc level_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Every result is checked for, because some writers only warn
proc written {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
  puts "views: wrote $file ([file size $file] bytes)"
}
