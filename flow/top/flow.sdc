source $::env(TOP_FUNCTIONAL_SDC)

# The flow frees the scan enable, so that the shift paths from each scan flop to the next
# get their hold repaired with the functional paths. The enable changes only between shift
# and capture, at the shift period of ten functional cycles, so its paths to clk get ten
# cycles as in the slice. Its paths to the pclk scan flops and clock gates are timed in
# sign-off's shift mode, because here the crossing bound of one clk period would apply.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
