# One sign-off mode and corner loaded as the sign-off run loads them, and the results of an own check

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name $detail"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

proc finish {title} {
  global failures
  if {$failures} {
    puts "$title: $failures failed"
    exit 1
  }
  puts "$title: all passed"
  exit 0
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc read_parasitics {spef} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# The corner's cell library and the SRAMs' typical views, the database, the sign-off run's SPEF of the
# corner and the mode's constraints, with every clock propagated. Returns 0 when an input is missing.
proc load_session {mode corner database parasitics extra_sdc} {
  set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
  if {$mode ni {func shift} || ![dict exists $roles $corner]} {
    result inputs 0 "mode '$mode' and corner '$corner' name no sign-off mode and corner"
    return 0
  }
  set spef $parasitics/$corner.spef
  set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    lappend libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
  }
  set constraints [list constraints/$mode.sdc constraints/screechowl_tdf.sdc]
  if {$extra_sdc ne ""} {
    lappend constraints $extra_sdc
  }
  foreach file [concat $libraries [list $database $spef] $constraints] {
    if {![file readable $file]} {
      result inputs 0 "cannot read $file"
      return 0
    }
  }
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  read_parasitics $spef
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE [dict get $roles $corner]
  set ::clock_tree_built 1
  foreach file $constraints {
    read_sdc $file
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  # The SDC asks for clock arrivals, after which a net keeps its reduced model until the SPEF is read again.
  read_parasitics $spef
  return 1
}
