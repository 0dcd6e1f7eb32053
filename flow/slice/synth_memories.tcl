# SCHEDULER ORDER QUEUE
# The scheduler keeps its command order as a queue of slot numbers in a register array.
# Left to the generic memory passes, Yosys widens that array to three 40-bit words, and
# the netlist's registers then carry word names (order_tag[1] holds RTL entries 8 to 15),
# so they no longer pair with the RTL's registers by name. Mapping the array to registers
# here, before the memory passes, keeps one register name per RTL entry. It runs in
# synthesis's canonicalize step (SYNTH_CANONICALIZE_TCL), on the scheduler alone. Mapped
# so in every unit, the arrays kept every RTL name, but the slice grew from 31,704 to
# 35,939 cells and its routed utilization to 55.5% against 52% (slice-route-r10).
yosys proc swe_scheduler*
yosys memory_map swe_scheduler*
yosys opt_clean swe_scheduler*
