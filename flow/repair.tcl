# Electrical and setup repair at the slow corner, with both corners loaded
source flow/settings.tcl
read_db build/flow/channels.odb
source flow/timing.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# drivers at the SRAM inputs
# The macros' address and mask pins want the sharpest slew, and a long net into one broke the antenna
# rule after three rounds of diodes in release 1.0's first routes. Each input whose net runs far or has
# other loads gets a buffer at the pin, so that the long wire ends on a kit cell's gate. A driver within
# 40 um of the pin stays alone, since 40 um of met4 is far below the rule.
set sram_buffer_master sky130_fd_sc_hd__buf_2
set sram_driver_distance 40.0
set block [ord::get_db_block]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads 0
    set far 1
    set constant 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
        continue
      }
      set driver [$other getInst]
      set constant [expr {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
      lassign [$driver getLocation] x y
      set far [expr {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $sram_driver_distance}]
    }
    if {$constant || ($loads == 1 && !$far)} continue
    insert_buffer -buffer_cell $sram_buffer_master -load_pins [sta::find_pin [$iterm getName]] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_input_buffer -net_name sram_input_net
    # Later repairs may resize the buffer but must not take it out again.
    [$iterm getNet] setDoNotTouch 1
    incr sram_buffers
  }
}
puts "repair: $sram_buffers SRAM input buffers"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair adds buffers with their supply pins open.
global_connect

write_db build/flow/repair.odb
