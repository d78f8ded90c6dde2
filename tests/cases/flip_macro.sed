# Flip u_dst_ram from N to FS in a placed DEF
s/^( *- [^ ]*u_dst_ram[^ ]* sky130_sram_[^ ]* .*\) )N( .*)$/\1FS\2/
