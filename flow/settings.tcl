# Flow settings by stage, read by every stage and by the floorplan check

# libraries
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views build/flow/views
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set rmc_master sky130_sram_1kbyte_1rw1r_32x256_8
set probe_master sky130_sram_1kbyte_1rw1r_8x1024_8
set srams [list $bank_master $rmc_master $probe_master]
# Probe cells block every layer, and the lpflow cells serve other supplies.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan
# The outline was fixed at RTL freeze from 46% starting utilization of the synthesized netlist with the
# macros, so a later RTL change keeps it.
set die_width 3672.0
set die_height 1836.0
set utilization 0.46
set aspect_ratio 2.0
set core_margin 10.0
set site unithd

# macros
set column_channel 120.0
set north_band 130.0
# The planned 80 um between the bank rows overflowed at the first global route, because every net from
# a channel to the staging and capture registers runs along it. It is widened from the south region.
set row_channel 160.0
set small_sram_margin 40.0
set small_sram_gap 120.0
# An SRAM whose top edge sat 0.8 um above a multiple of 6.9 um routed; 2.5 and 3.6 overflowed.
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_halo 2.0

# pins
set pin_layer_north_south met2
set pin_layer_west met3

# power grid
set rail_width 0.48
set stripe_width 1.6
set stripe_pitch 27.14
set strap_width 1.6
set strap_pitch 27.2

# placement
set place_density 0.55
set place_padding 1

# repair
# Repair aims 10% inside the slew and capacitance limits. Release 1.0 aimed 20% inside and placed 9,849
# repair buffers; at 10% the repair after placement put in 881 fewer (5,902 for 6,783). The repair
# passes after the detailed route take what the extraction then finds over the limits.
set slew_margin 10
set cap_margin 10

# routing
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3
# A flat block with six SRAMs routed with these reductions on met1 to met3, against the platform's 0.2.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1}
