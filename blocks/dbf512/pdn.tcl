# Power grid of dbf512

# Connect every supply pin
lassign $macro_supplies sram_power sram_ground
add_global_connection -net VDD -pin_pattern "^(VPWR|VPB|$sram_power)\$" -power
add_global_connection -net VSS -pin_pattern "^(VGND|VNB|$sram_ground)\$" -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay rails and straps over the core
# The straps are sized for the 54 mV limit with the grid fed only at its west
# and east ends. The block draws about 53 mA (50 to 55 mW of logic and 4 mW
# for each of the ten SRAMs at 1.8 V), so a met5 strap every 54.4 um carries
# 53 mA x 54.4 / 2010 = 1.4 mA along 3,035 um of 1.6 um wide met5 (54 ohm)
# and drops 1.4 mA x 54 / 8 = 10 mV. The met4 straps and met1 rails between
# them add about 1 mV.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply pins to the met5 straps
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS
