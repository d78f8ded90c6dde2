# Swap the large buffers of the beam clock tree for the smallest in a DEF
s/^( *- clkbuf_[^ ]*beam_clk sky130_fd_sc_hd__clkbuf)_(16|8) /\1_1 /
