# DBF512-90 sign-off settings that every release of dbf512-90 shares
include = "signoff/dbf512-90.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/dbf512-90_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_shift.sdc"]

# The SRAM LEFs are the run-time copies with antenna gate area on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*_ram*.u_macro/addr0[*]", "u_*_ram*.u_macro/addr1[*]", "u_*_ram*.u_macro/wmask0[*]"]
reason = "the kit's SRAM views limit the transition on address and mask pins to 0.04 ns, which no cell meets; the pins are held to the constraints' 1.2 ns"

# Ports that the slave does not use
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and never returns an error, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "burst, protection and lock attributes and the sequential bit of HTRANS do not change a no-wait-state slave's response; no register has bits above 18"

# Beam reset: asynchronous, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["beam_rst_n"]
modes = ["func"]
reason = "the specification's asynchronous beam reset, released through the two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["beam_rst_n"]
modes = ["shift"]
reason = "in scan mode the beam reset bypasses reset_sync, and the tester holds it inactive while shifting"

# Handshake levels into two-stage synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request$*", "u_cdc.config_ack$*", "u_cdc.config_need$*", "u_cdc.status_request$*", "u_cdc.status_ack$*"]
reason = "four-phase handshakes and the configuration request level, each into a sync_2ff"

# Held sets
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold", "u_cdc.status_hold"]
reason = "held sets, loaded only while request and synchronised acknowledge are low, captured under clock gates opened by the synchronised request's rising edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low and leaves scan_in unread"

# Ports that the specification's budgets leave out
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 9.0]

# The beam chains' ends take a fifth of the functional period, the fabric
# chain's keep the 10 ns of dbf512 (specification, part Speed grade
# dbf512-90, section Clocks and budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
