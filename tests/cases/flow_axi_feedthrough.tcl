# expect: axi_feedthrough
# Write address ready taken from write valid through a buffer, as an unregistered handshake would be.
read_db build/flow/detail_place.odb
set block [ord::get_db_block]
set valid [$block findBTerm axi_wvalid]
set ready [$block findBTerm axi_awready]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] case_feedthrough]
set net [odb::dbNet_create $block case_feedthrough]
[$buffer findITerm A] connect [$valid getNet]
[$buffer findITerm X] connect $net
$ready connect $net
global_connect

write_db $::env(CASE_DB)
