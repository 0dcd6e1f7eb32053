# No port has a driving cell, so that the chip's own drivers set the input slews. A driving
# cell on a clock would add its delay to every arc of the model.
create_clock -name clk -period 938 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
