# Clock trunks by hand, then the tree builder below their taps, sourced by cts.tcl
# The plan's core trunk drops from the pin at the middle of the north edge to the row channel, runs
# east and west along it, and branches in channels 1 and 3 to the north band, the row channel and
# the south region. Left to itself, the tree builder rooted the core tree at the sinks' centre, 1 mm
# from the pin, climbed back to the north band through 12 stages, and put the SRAMs and clock gates on
# a separate tree padded with 25 delay buffers: 2.37 ns of skew and 5.36 ns of insertion at ss.
repair_clock_inverters
source flow/clock_buffer.tcl
set block [ord::get_db_block]
set trunk_buffer sky130_fd_sc_hd__buf_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8

# bank geometry
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  if {[string match *u_bank_even* [$inst getName]]} {
    lappend column_x [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set upper_y0 [ord::dbu_to_microns [$box yMin]]
    set upper_y1 [ord::dbu_to_microns [$box yMax]]
  } else {
    set lower_y0 [ord::dbu_to_microns [$box yMin]]
    set lower_y1 [ord::dbu_to_microns [$box yMax]]
  }
}
set column_x [lsort -real -index 0 $column_x]
set channel_x {}
foreach column $column_x {
  lappend channel_x [expr {[lindex $column 0] - $column_channel / 2}]
}
lappend channel_x [expr {[lindex $column_x end 1] + $column_channel / 2}]
set center_x [lindex $channel_x 2]
set row_y [expr {($lower_y1 + $upper_y0) / 2}]
set north_y [expr {$upper_y1 + 20}]
set mouth_y [expr {$lower_y0 - 40}]

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    set x [expr {$x + $iterm_x}]
    set y [expr {$y + $iterm_y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

proc is_clock_gate {iterm} {
  return [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]
}

proc gated_nets {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[is_clock_gate $iterm]} {
      lappend names [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
  return $names
}

# core sinks by region and column
set core_net [[$block findBTerm clk_core] getNet]
set sram_pins {}
set groups [dict create]
set gates [dict create]
foreach iterm [$core_net getITerms] {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {[[[$iterm getInst] getMaster] getName] in $srams} {
    lappend sram_pins $iterm
    continue
  }
  if {[is_clock_gate $iterm]} {
    regexp {g_port\\?\[([0-9]+)} $name match port
    dict lappend gates $port $iterm
    continue
  }
  set column 0
  foreach boundary [lrange $channel_x 1 3] {
    if {$x > $boundary} {
      incr column
    }
  }
  if {$y > ($upper_y0 + $upper_y1) / 2} {
    set region north
  } elseif {$y > ($lower_y0 + $lower_y1) / 2} {
    set region row
  } else {
    set region south
  }
  set part $column
  # The two western columns carry most of the south region's registers, so each gets two taps,
  # and the registers west of the banks, around the RMC buffer, one more.
  if {$region eq "south" && $column < 2} {
    lassign [lindex $column_x $column] column_x0 column_x1
    set part $column[expr {$x > ($column_x0 + $column_x1) / 2 ? "east" : "west"}]
    if {$x < [lindex $column_x 0 0]} {
      set part outer
    }
  }
  dict lappend groups "$region $part" $iterm
}

# The SRAM clock pins join the register tree once it is built.
foreach iterm $sram_pins {
  $iterm disconnect
}

# core taps
set tree_nets {}
set taps [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key region part
  set sinks [dict get $groups $key]
  lassign [centroid $sinks] x y
  set side [expr {$x < $center_x ? "west" : "east"}]
  dict lappend taps "$region $side" [clock_buffer core_tap_${region}_$part $tap_buffer $x $y $core_net $sinks]
  lappend tree_nets core_tap_${region}_$part
}
foreach port [lsort [dict keys $gates]] {
  set sinks [dict get $gates $port]
  lassign [centroid $sinks] x y
  set side [expr {$x < $center_x ? "west" : "east"}]
  dict lappend taps "south $side" [clock_buffer core_gates_$port $tap_buffer $x $y $core_net $sinks]
  lappend tree_nets {*}[gated_nets [$block findNet core_gates_$port]]
}

# core trunk
# It drops from the pin to the row channel between columns 1 and 2, runs east and west to channels
# 1 and 3, and branches there to the north band, the row channel and the south region.
set centers {}
foreach side {west east} {
  set x [lindex $channel_x [expr {$side eq "west" ? 1 : 3}]]
  set mouths {}
  foreach tap [dict get $taps "south $side"] {
    set name core_mouth_[[$tap getInst] getName]
    lappend mouths [clock_buffer $name $trunk_buffer $x $mouth_y $core_net [list $tap]]
  }
  set branches [list \
    [clock_buffer core_north_$side $trunk_buffer $x $north_y $core_net [dict get $taps "north $side"]] \
    [clock_buffer core_row_$side $trunk_buffer $x $row_y $core_net [dict get $taps "row $side"]]]
  # The north band and the row channel have smaller trees than the south region, so their branch
  # takes one stage more. The south mouths get a split buffer of their own.
  set split [clock_buffer core_split_$side $trunk_buffer $x $row_y $core_net $branches]
  set loads [list \
    [clock_buffer core_delay_$side $tap_buffer $x $row_y $core_net [list $split]] \
    [clock_buffer core_split_south_$side $trunk_buffer $x $row_y $core_net $mouths]]
  clock_buffer core_center_$side $trunk_buffer $center_x $row_y $core_net $loads
}

# configuration root
# The configuration sinks sit south-west of the banks. Their root follows the core trunk, and
# takes one stage more at the center because they are nearer than the core's farthest sinks.
set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_registers {}
set cfg_gates {}
foreach iterm [$cfg_net getITerms] {
  if {[is_clock_gate $iterm]} {
    lassign [$iterm getAvgXY] found x y
    lappend cfg_gates [list $x $iterm]
  } else {
    lappend cfg_registers $iterm
  }
}
lassign [centroid $cfg_registers] x y
set cfg_root [clock_buffer cfg_root $tap_buffer $x $y $cfg_net $cfg_registers]
set cfg_loads [list [clock_buffer cfg_registers_delay $tap_buffer $x $y $cfg_net [list $cfg_root]]]
lappend tree_nets cfg_root
set cfg_gates [lsort -integer -index 0 $cfg_gates]
set group_size [expr {([llength $cfg_gates] + 7) / 8}]
for {set group 0} {$group < 8} {incr group} {
  set first [expr {$group * $group_size}]
  set sinks [lmap entry [lrange $cfg_gates $first [expr {$first + $group_size - 1}]] {lindex $entry 1}]
  if {![llength $sinks]} continue
  lassign [centroid $sinks] x y
  lappend cfg_loads [clock_buffer cfg_gates_$group $tap_buffer $x $y $cfg_net $sinks]
  lappend tree_nets {*}[gated_nets [$block findNet cfg_gates_$group]]
}
set x [lindex $channel_x 1]
set cfg_south [clock_buffer cfg_south $trunk_buffer $x $mouth_y $cfg_net $cfg_loads]
set cfg_split [clock_buffer cfg_split $trunk_buffer $x $row_y $cfg_net [list $cfg_south]]
set cfg_delay [clock_buffer cfg_delay $tap_buffer [expr {$center_x + 10}] $row_y $cfg_net [list $cfg_split]]
clock_buffer cfg_center $trunk_buffer [expr {$center_x + 10}] $row_y $cfg_net [list $cfg_delay]

# port roots
foreach port {0 1 2 3} {
  set net [[$block findBTerm clk_p$port] getNet]
  lappend tree_nets [$net getName] {*}[gated_nets $net]
}

# trees below the taps
# The tree builder moves each tap to its sinks' centroid and puts its own root buffer beside it.
# Leaf clusters get a clkbuf_8: with the builder's own choice, 1,309 of the tree's 1,335 cells were
# clkbuf_16. On estimated wires the change saved 4,700 um2 and moved insertion and skew by 25 ps at most.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
  -repair_clock_nets -dont_use_dummy_load -clk_nets [join $tree_nets " "]

# core leaves
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_tap* [$inst getName]]} continue
  set leaf 1
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isOutputSignal] && [string match *clkbuf* [[[$load getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
}

proc nearest_leaf {iterm leaves} {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set shortest Inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $leaf
    }
  }
  return [list $nearest [ord::dbu_to_microns $shortest]]
}

# SRAM clock pins
# A pin more than 250 um from every leaf gets a buffer of its own beside it, fed with the leaves.
set sram_count 0
foreach iterm $sram_pins {
  lassign [nearest_leaf $iterm $leaves] leaf distance
  set net [[$leaf findITerm X] getNet]
  if {$distance > 250} {
    lassign [$iterm getAvgXY] found x y
    set parent [[$leaf findITerm A] getNet]
    set name sram_clock_[incr sram_count]
    clock_buffer $name $sram_clock_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $parent {}
    set net [$block findNet $name]
  }
  $iterm connect $net
}

# stray registers
# The tree builder leaves a few registers on upper tree nets, up to 0.5 ns ahead of their leaves.
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_tap* [$inst getName]] || $inst in $leaves} continue
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isOutputSignal] || [is_clock_gate $load]} continue
    if {[string match *clkbuf* [[[$load getInst] getMaster] getName]]} continue
    lassign [nearest_leaf $load $leaves] leaf distance
    $load disconnect
    $load connect [[$leaf findITerm X] getNet]
  }
}
global_connect
