# Directions of the metal ECO

# Samples: a STATUS read in its address phase meets a COMMIT in its data
# phase, with nothing pending
port ahb_hsel 1
port ahb_htrans 2
port ahb_hready 1
port ahb_hwrite 0
port ahb_haddr 0x008
port ahb_hwdata[0] 1
register u_ahb.write_enable 1
register u_ahb.write_address 0x001
register u_ahb.write_strobe[0] 1
register u_cdc.status_pending 0

# Moves: the patch of release 1.4 that sets ID bit 8 computes the bit 8 data
# or the ID read. Fed with the bit 9 data instead, it sets ID bit 9, and bit 8
# takes its data net as it was before release 1.4.
move u_ahb.ahb_hrdata[8]$_DFF_PN0_ D u_ahb._089_
move spare_17_aoi21_0 B1 u_ahb._095_
move u_ahb.ahb_hrdata[9]$_DFF_PN0_ D eco_1_4_spare_17_mux2_0

# Rewires: the STATUS read takes pending through pin C of u_ahb._191_, which
# takes pending or commit instead. The gate is the NAND of not pending
# (u_cdc._0161_) and not commit, made from the clock gate's enable
# (u_regs.u_commit_gate._01_) by a spare inverter, since the net _2434_ that
# holds not commit is driven by a nand3_1 too weak for the way to the spares.
rewire u_ahb._191_ C nand2 u_cdc._0161_ ~u_regs.u_commit_gate._01_
