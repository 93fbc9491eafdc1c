# Floorplan and scan targets on a placed database
source flow/settings.tcl

# targets from the specification's floorplan and scan sections
set target_utilization 0.46
set target_aspect 2.0
set target_die {3672.0 1836.0}
set target_column_channel 120.0
set target_row_channel 80.0
set target_north_band 130.0
set target_small_margin 40.0
# Channels may be wider than planned, since the plan widens a channel that overflows.
set channel_tolerance 5.0
set target_chains {clk_core 10 clk_cfg 2 clk_p0 1 clk_p1 1 clk_p2 1 clk_p3 1}
set target_layers {met1 met5}

set failures 0
proc result {name ok {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS  $name $detail"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

# Each check runs on its own, and one that cannot read what it needs fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot check: $message"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# instance paths without the escapes before brackets
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  database cannot read CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc bank {column parity} {
  global macros bank_master
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master && [string match "*g_port?$column?.u_bank_$parity*" [plain_name $inst]]} {
      return $inst
    }
  }
  error "no bank ($column, $parity)"
}

proc small_sram {master} {
  global macros
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} { return $inst }
  }
  error "no $master"
}

# outline and utilization
check outline {
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  lassign $target_die target_width target_height
  set fixed [expr {abs($die_x1 - $die_x0 - $target_width) < 0.001 && abs($die_y1 - $die_y0 - $target_height) < 0.001}]
  result outline [expr {$fixed && abs($aspect - $target_aspect) < 0.01 && $aspect_ratio == $target_aspect}] \
    [format "die %.1f x %.1f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
}

check utilization {
  set property [odb::dbDoubleProperty_find $block synthesized_cell_area_um2]
  if {$property eq "NULL"} { error "no synthesized_cell_area_um2 on the block" }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set starting [expr {([$property getValue] + $macro_area) / $core_area}]
  # Filler and tap cells take up whatever the logic leaves, so they stay out of the placed figure.
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  result utilization [expr {abs($starting - $target_utilization) < 0.005 && $utilization == $target_utilization}] \
    [format "starting %.2f%%, placed %.2f%% of %.0f um2" [expr {100.0 * $starting}] \
      [expr {100.0 * $placed_area / $core_area}] $core_area]
}

# macros
check macro_count {
  set banks 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} { incr banks }
  }
  result macro_count [expr {[llength $macros] == 10 && $banks == 8}] "[llength $macros] macros, $banks banks"
}

check macro_orientation {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[plain_name $inst] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  result macro_orientation [expr {![llength $wrong]}] "[llength $macros] macros, [llength $wrong] not R0 and fixed [join $wrong {, }]"
}

# Clearance between two boxes, zero where they overlap on both axes.
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

check small_sram_margin {
  set misses {}
  set margins {}
  foreach master [list $rmc_master $probe_master] {
    lassign [box_microns [[small_sram $master] getBBox]] x0 y0 x1 y1
    set margin [expr {min($x0 - $core_x0, $y0 - $core_y0, $core_x1 - $x1, $core_y1 - $y1)}]
    lappend margins [format %.1f $margin]
    if {$margin < $target_small_margin} {
      lappend misses [format "%s %.1f um" [plain_name [small_sram $master]] $margin]
    }
  }
  result small_sram_margin [expr {![llength $misses]}] "closest to the core edge $margins um [join $misses {, }]"
}

check bank_columns {
  set misses {}
  set channels {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [box_microns [[bank $column even] getBBox]] ex0 ey0 ex1 ey1
    lassign [box_microns [[bank $column odd] getBBox]] ox0 oy0 ox1 oy1
    if {abs($ex0 - $ox0) > 0.01} { lappend misses "column $column rows not aligned" }
    if {$column > 0} {
      lassign [box_microns [[bank [expr {$column - 1}] even] getBBox]] px0 py0 px1 py1
      lappend channels [expr {$ex0 - $px1}]
    }
  }
  set east_channel [expr {$core_x1 - [lindex [box_microns [[bank 3 even] getBBox]] 2]}]
  lappend channels $east_channel
  foreach channel $channels {
    if {$channel < $target_column_channel - $channel_tolerance} {
      lappend misses [format "channel %.1f um" $channel]
    }
  }
  # The bank block stands against the east end of the core.
  if {$east_channel > $target_column_channel + $channel_tolerance} {
    lappend misses [format "east channel %.1f um" $east_channel]
  }
  result bank_columns [expr {![llength $misses]}] \
    [format "channels %s um %s" [lmap channel $channels {format %.1f $channel}] [join $misses ", "]]
}

check bank_rows {
  set misses {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [box_microns [[bank $column even] getBBox]] ex0 ey0 ex1 ey1
    lassign [box_microns [[bank $column odd] getBBox]] ox0 oy0 ox1 oy1
    set band [expr {$core_y1 - $ey1}]
    set channel [expr {$ey0 - $oy1}]
    if {$band < $target_north_band - $channel_tolerance} {
      lappend misses [format "column %d north band %.1f um" $column $band]
    }
    if {$channel < $target_row_channel - $channel_tolerance} {
      lappend misses [format "column %d row channel %.1f um" $column $channel]
    }
  }
  result bank_rows [expr {![llength $misses]}] [format "band %.1f um, row channel %.1f um %s" $band $channel [join $misses ", "]]
}

check macro_spacing {
  set misses {}
  set closest 1e9
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} continue
      set clearance [gap [box_microns [$a getBBox]] [box_microns [$b getBBox]]]
      set closest [expr {min($closest, $clearance)}]
      set both_banks [expr {[[$a getMaster] getName] eq $bank_master && [[$b getMaster] getName] eq $bank_master}]
      set needed [expr {$both_banks ? $target_row_channel - $channel_tolerance : $target_column_channel - $channel_tolerance}]
      if {$clearance < $needed} {
        lappend misses [format "%s to %s %.1f um" [plain_name $a] [plain_name $b] $clearance]
      }
    }
  }
  result macro_spacing [expr {![llength $misses]}] [format "closest %.1f um %s" $closest [join $misses ", "]]
}

check macro_core_edge {
  set misses {}
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend misses "[plain_name $inst] outside the core"
    }
  }
  result macro_core_edge [expr {![llength $misses]}] "[llength $macros] macros [join $misses {, }]"
}

# pins
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set pins [$bterm getBPins]
  if {![llength $pins]} { error "[$bterm getName] has no pin" }
  lassign [box_microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  if {$y1 >= $die_y1 - 0.01} { return north }
  if {$y0 <= $die_y0 + 0.01} { return south }
  if {$x0 <= $die_x0 + 0.01} { return west }
  if {$x1 >= $die_x1 - 0.01} { return east }
  return inside
}

check pin_sides {
  set sides {
    vec_* north clk_core north clk_cfg north
    p?_* south clk_p? south
    axi_* west sf_strobe west rst_n west port_rst_n* west scan_* west test_mode west
  }
  set misses {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain_name $bterm]
    set wanted ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} { set wanted $side; break }
    }
    set side [pin_side $bterm]
    if {$wanted eq "" || $side ne $wanted} {
      lappend misses "$name $side"
    }
    incr count
  }
  result pin_sides [expr {![llength $misses]}] "$count pins [lrange $misses 0 9]"
}

check vec_columns {
  set misses {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^vec_(ds|us)_data\[(\d+)\]$} [plain_name $bterm] -> direction bit]} continue
    set column [expr {$bit / 64}]
    lassign [box_microns [[bank $column even] getBBox]] x0 y0 x1 y1
    lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
    if {$px0 < $x0 || $px1 > $x1} { lappend misses [plain_name $bterm] }
  }
  result vec_columns [expr {![llength $misses]}] "[llength $misses] bits off their column [lrange $misses 0 4]"
}

# scan
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc passes {inst} {
  return [regexp {__(clk)?buf_\d+$|__dlygate\w+$|__dlymetal\w+$} [[$inst getMaster] getName]]
}

check scan_flops {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      incr scan
    } elseif {[regexp {__e?df\w+$} [$master getName]]} {
      lappend plain [plain_name $inst]
    }
  }
  result scan_flops [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] others [lrange $plain 0 4]"
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} break
    if {[passes $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_\d+$} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "clock of [plain_name [$iterm getInst]] passes [plain_name $driver]"
    }
  }
  error "clock of [plain_name [$iterm getInst]] reaches no port"
}

# Next link of a chain: scan data pins and scan outputs reached from a net through buffers.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    # A flop's Q that also drives a functional output still shifts only into the next SCD.
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name $bterm]]} {
      lappend loads [plain_name $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[passes $inst]} {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

check scan_chains {
  set misses {}
  set chained [dict create]
  set counts [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} { error "no scan_in\[$index\]" }
    set loads [chain_loads [$bterm getNet]]
    set clocks {}
    set length 0
    set last ""
    while {[llength $loads] == 1 && [string match scan_out* [lindex $loads 0]] == 0} {
      set inst [lindex $loads 0]
      if {[dict exists $chained $inst]} { error "chain $index meets a flop twice" }
      dict set chained $inst $index
      set clock [clock_root [$inst findITerm CLK]]
      if {$clock ni $clocks} { lappend clocks $clock }
      incr length
      set last $inst
      set loads [chain_loads [[$inst findITerm Q] getNet]]
    }
    if {$loads ne [list "scan_out\[$index\]"]} {
      lappend misses "chain $index ends in '$loads' after $length flops"
      continue
    }
    if {[llength $clocks] != 1} {
      lappend misses "chain $index mixes $clocks"
    }
    if {$last ne "" && [string match *meta_q* [plain_name $last]]} {
      lappend misses "chain $index ends on [plain_name $last]"
    }
    dict incr counts [lindex $clocks 0]
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained $inst]} { incr unchained }
  }
  if {$unchained} { lappend misses "$unchained scan flops in no chain" }
  foreach {clock count} $target_chains {
    set found [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
    if {$found != $count} { lappend misses "$clock has $found chains, $count planned" }
  }
  result scan_chains [expr {![llength $misses]}] "[dict size $chained] flops in 16 chains [join [lrange $misses 0 5] {, }]"
}

# routing layers
check routing_layers {
  set misses {}
  if {$min_routing_layer ne [lindex $target_layers 0] || $max_routing_layer ne [lindex $target_layers 1]} {
    lappend misses "flow routes $min_routing_layer to $max_routing_layer"
  }
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex $target_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $target_layers 1]] getRoutingLevel]
  set clock_level [[$tech findLayer $min_clock_layer] getRoutingLevel]
  if {$clock_level < $lowest || $clock_level > $highest} {
    lappend misses "clock layer $min_clock_layer"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
          lappend misses "[plain_name $bterm] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    # The global route's guides count only on a net without wires, since they reach li1 for pin access.
    set layers {}
    if {[$net getWire] eq "NULL"} {
      foreach guide [$net getGuides] {
        lappend layers [$guide getLayer]
      }
    }
    # A path that starts at a cell pin starts on li1 and leaves it at once through a via, so only
    # a segment between two points, or a patch, counts as wire on its layer.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::new_dbWireDecoder]
      $decoder begin $wire
      set points 0
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set points 0
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
          if {[incr points] > 1} {
            lappend layers [$decoder getLayer]
          }
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
          set points 1
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
          lappend layers [$decoder getLayer]
        }
      }
      odb::delete_dbWireDecoder $decoder
    }
    if {[llength $layers]} { incr routed }
    foreach layer $layers {
      if {[$layer getRoutingLevel] > $highest || [$layer getRoutingLevel] < $lowest} {
        lappend misses "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  result routing_layers [expr {![llength $misses]}] \
    "signals $min_routing_layer to $max_routing_layer, $routed routed nets [lrange $misses 0 4]"
}

check grid_layers {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # via stacks from met1 to met4 carry fill pads on met2 and met3
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        set name [[$box getTechLayer] getName]
        if {$name ni $layers} { lappend layers $name }
      }
    }
  }
  set layers [lsort $layers]
  result grid_layers [expr {$layers eq {met1 met4 met5}}] "supply wires on $layers"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
