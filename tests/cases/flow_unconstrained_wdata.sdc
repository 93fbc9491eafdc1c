# Failing case for the flow check's unconstrained endpoints: an exception from the AXI write data inputs,
# whose flops they alone reach then have no path, and no scan input explains them.
set_false_path -from [get_ports axi_wdata*]
