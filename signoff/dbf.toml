# Hooghly-DBF sign-off configuration
include = "signoff/dbf.limits.toml"
design = "design.json"

[files]
synth = "build/dbf/1_synth.v"
def = "build/dbf/6_final.def"
gds = "build/dbf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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

[[timing.port]]
name = "scan_*"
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
