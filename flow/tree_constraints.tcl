# Functional constraints again once the tree is built, after timing.tcl
# With the tree built, every clock is propagated and each port budget counts from its clock's
# mean arrival at the block's registers ('signoff help timing').
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/screechowl_tdf.sdc
# as in timing.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports scan_in*]
