# expect: routing_layers
# A routed net gains a segment on li1, below the lowest routing layer.
read_db build/flow/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet rst_n]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::new_dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer li1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end
odb::delete_dbWireEncoder $encoder
write_db $::env(CASE_DB)
