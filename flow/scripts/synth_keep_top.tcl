# Register arrays as flip-flops
#
# The spine's register arrays (bank output and return registers, tags and
# owners, the AXI read buffer) are flip-flops, not memories. Mapped after
# coarse synthesis, some of them come out widened, and the bank output
# registers then carry names such as bank_out_q[1][5] for bank 4. Sign-off's
# rtl check pairs registers with the RTL by name, so they are mapped here,
# where every element keeps its own.
memory_collect
memory_map

# Corridor copies of rst_n and cfg_timeout kept apart

# The four partitions take the same reset and timeout from registers in their
# own corridors. Synthesis would merge the equal copies into one register
# whose output then runs across the spine, so each bit gets its own cell and
# a keep attribute.
splitcells w:corridor_rst_n %ci1:+\$dff\[Q\] t:\$dff %i
splitcells w:corridor_timeout %ci1:+\$dff\[Q\] t:\$dff %i
setattr -set keep 1 w:corridor_rst_n w:corridor_timeout %u %ci1:+\$dff\[Q\] t:\$dff %i
select -assert-count 8 w:corridor_rst_n w:corridor_timeout %u %ci1:+\$dff\[Q\] t:\$dff %i a:keep %i

# Ingress parity trees as fixed XOR2 cells
# ABC regroups the two 64-bit parity trees of the ingress buffer, and
# sign-off's rtl check then cannot prove the four registers behind them
# (entry_valid, parity_error, parity_event) within its conflict budget. Each
# tree is built here as a balanced tree of XOR2 cells in the RTL's order.
techmap mub_ingress*/t:\$reduce_xor
techmap -map $::env(MUB_PARITY_CELLS) mub_ingress*/t:\$_XOR_
select -assert-count 126 mub_ingress*/t:XOR2x1_ASAP7_75t_R
