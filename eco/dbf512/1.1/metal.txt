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

# Drivers: a spare input took the net of an a2111oi_1 to 1.46 ns, where the
# slew estimate stayed under the target
avoid *__a2111oi_1
