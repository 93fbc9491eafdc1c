# expect: skew_clk_p2
# Four delay cells ahead of one port 2 register's clock pin, so that leaf arrives far behind the rest.
source flow/settings.tcl
read_db build/flow/cts.odb
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# the first port 2 engine register by name
set leaf ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} continue
  if {![string match {*g_port?[2]?.u_engine.*} [string map {\\ {}} $name]]} continue
  if {$leaf eq "" || $name < [$leaf getName]} {
    set leaf $inst
  }
}
if {$leaf eq ""} {
  error "no port 2 engine register"
}
lassign [$leaf getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set clock_pin [get_pins "[$leaf getName]/CLK"]

# Each new cell goes between the net and the pin, so the chain grows toward the register.
# insert_buffer crashes in its name generator (signal 11) unless the cell and net are named.
foreach step {1 2 3 4} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $clock_pin -location $location \
    -buffer_name late_leaf_delay$step -net_name late_leaf_clock$step
}
puts "late leaf [get_full_name $clock_pin]"
write_db $::env(CASE_DB)
