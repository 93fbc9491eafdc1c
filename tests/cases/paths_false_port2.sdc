# expect: path port p2_us in
# A false path from port 2's upstream inputs leaves that group without a path.
set_false_path -from [get_ports p2_us_*]
