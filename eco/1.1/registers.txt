# Registers whose next state the patch changes, named as in the RTL
u_cdc.beam_discards
