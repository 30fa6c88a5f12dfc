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
