# Worst setup or hold path of each clock and of each port group, for one mode and corner

source scripts/signoff_session.tcl
set mode [setting PATHS_MODE ""]
set corner [setting PATHS_CORNER ""]
set title "worst_paths $mode $corner"
if {![load_session $mode $corner [setting PATHS_DB build/flow/final.odb] \
  [setting PATHS_SPEF_DIR build/signoff/screechowl_tdf/parasitics] [setting PATHS_EXTRA_SDC ""]]} {
  finish $title
}
set roles {ss_100C_1v60 slow ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
  result inputs 0 "setup is read at ss and hold at ff, not at $corner"
  finish $title
}
sta::set_analysis_type_cmd on_chip_variation

# Setup is read at ss and hold at ff. Each row names the group, the path's ends and its slack, and
# the full path follows the table.
set check [expr {[dict get $roles $corner] eq "slow" ? "max" : "min"}]
set groups {}
foreach clock {clk_core clk_cfg clk_p0 clk_p1 clk_p2 clk_p3} {
  lappend groups "clock $clock" [list -to [get_clocks $clock]]
}
set port_groups {vec_ds {vec_ds_*} vec_us {vec_us_*} sf_strobe {sf_strobe} axi {axi_*}}
foreach port {0 1 2 3} {
  lappend port_groups p${port}_ds "p${port}_ds_*" p${port}_us "p${port}_us_*"
}
if {$mode eq "shift"} {
  lappend port_groups scan_in {scan_in*} scan_out {scan_out*}
}
foreach {name pattern} $port_groups {
  set from [get_ports $pattern -filter "direction == input"]
  set to [get_ports $pattern -filter "direction == output"]
  if {[llength $from]} { lappend groups "port $name in" [list -from $from] }
  if {[llength $to]} { lappend groups "port $name out" [list -to $to] }
}

set details {}
foreach {name selection} $groups {
  # one path of each path group; recovery and removal belong to make reset-timing
  set path ""
  foreach candidate [find_timing_paths -path_delay $check {*}$selection -group_path_count 1] {
    if {[regexp {recovery|removal} [$candidate check_role]]} continue
    if {$path eq "" || [$candidate slack] < [$path slack]} { set path $candidate }
  }
  if {$path eq ""} {
    result "path $name" 0 "no $check path"
    continue
  }
  set slack [$path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  result "path $name" [expr {$slack >= 0}] "[format %.3f [expr {$slack * 1e9}]] ns from $start to $end"
  puts [format "row %s %s %s | %s | %s | %.3f" $mode $corner $name $start $end [expr {$slack * 1e9}]]
  lappend details $name [list [get_property $path startpoint] [get_property $path endpoint]]
}
foreach {name selection} $details {
  puts "path detail $mode $corner $name"
  lassign $selection start end
  report_checks -path_delay $check -through $start -to $end -digits 3 -fields {fanout cap slew}
}
finish $title
