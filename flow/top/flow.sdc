source $::env(TOP_FUNCTIONAL_SDC)

# The flow frees the scan enable, so that the shift paths from each scan flop to the next
# get their hold repaired with the functional paths. The enable changes only between shift
# and capture, and the shift mode gives it half the shift period from the port, so its paths
# to clk get five cycles here, a little less than that half period after the input delay.
# Its paths to the pclk scan flops and clock gates are timed in sign-off's shift mode,
# because here the crossing bound of one clk period would apply.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
