# REGISTER ARRAYS
# The slice's only memories are its SRAM macros, which the RTL instantiates. Every array
# in the RTL is a bank of registers, and each is mapped to registers here, before the
# generic memory passes, so that the netlist keeps one register name per RTL entry.
# Left to those passes, Yosys reshapes the arrays and the netlist's registers carry word
# names that no longer pair with the RTL's registers by name:
# - the scheduler's order queue became three 40-bit words (order_tag[1] held RTL
#   entries 8 to 15);
# - the snoop unit's response queue became one word of both stages
#   (response_row[0][11]), its entry rows words of four entries (entry_row[0][23]);
# - the ownership table's and the tracker's output registers (pin_addr,
#   forward_data_q) were taken into their arrays as read ports and came out as
#   unnamed registers (u_owner._8646_);
# and sign-off's rtl check then found 52 RTL registers and 54 netlist registers without
# a partner, and 87 registers fed by them whose next states it could not match
# (slice-signoff-r4). It runs in synthesis's canonicalize step (SYNTH_CANONICALIZE_TCL),
# on every module of the slice.
yosys proc
yosys memory_map
yosys opt_clean
