# expect: arrival_bound
# A 30 pF load on the scan enable port slows its driver past the bound.
set_load 30 [get_ports scan_en]
