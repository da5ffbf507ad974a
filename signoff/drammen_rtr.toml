include = "signoff/drammen_rtr.limits.toml"
design = "designs/drammen_rtr.json"
patience = 3

[vars]
build = "build/flow/drammen_rtr"
port_build = "build/flow/rtr_port"

[files]
synth = "$build/synth/netlist.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/drammen_rtr/fast.sdc"]

[[mode]]
name = "compat"
sdc = ["constraints/drammen_rtr/compat.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drammen_rtr/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "rtr_port"
lef = "$port_build/views/rtr_port.lef"
gds = "$port_build/6_final.gds"
lib = { slow = "$port_build/views/rtr_port_SS.lib", typical = "$port_build/views/rtr_port_TT.lib", fast = "$port_build/views/rtr_port_FF.lib" }

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n", "rx_rst_n_*"]
to = ["u_port_*"]
reason = "reset pins of the hardened partitions, which take each reset through rtr_rst_sync in every domain it reaches, as the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous reset pin, taken by rtr_rst_sync into the top's core domain"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the four-phase request is asynchronous and passes rtr_sync into the core"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the requester from before reg_req rises until reg_ack rises, and taken only on the synchronized request"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the ports stand tied in the RTL until then"
