# REGISTER ARRAYS
# Every array in the slice's RTL is a bank of registers, and each is mapped to registers
# here, before the generic memory passes, so that the netlist keeps one register name per
# RTL entry. Left to those passes, Yosys widens arrays into words (order_tag[1] held the
# scheduler's entries 8 to 15, response_row[0][11] both snoop stages) and takes output
# registers into read ports, where they lose their names (u_owner._8646_ for pin_addr).
# memory_dff is left out and memory_share does not widen, since those two steps rename.
#
# The ownership table reads its record buffer at 17 addresses, and one mux chain picks a
# single result. share turns those reads into one port with a muxed address, but only
# while they are still read ports, so it runs before memory_map. Mapped without it, each
# read became its own 28-bit mux tree, and the table grew from 4,717 to 8,951 cells and
# the slice from 31,716 to 35,939. With it, the slice has 31,667 cells and the table
# 4,715 (measured at synthesis).
yosys proc

yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys share {t:$memrd*}
yosys memory_share -nowiden
yosys memory_collect

yosys memory_map
yosys opt_clean
