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

# Static IR is fed from the bump array of the integration notes (Power grid).
# The lines between the markers are written by flow/lib/bumps.py from the
# final DEF (make bumps-top); make signoff-top stops if they differ from it.
[power]
# begin bumps
sources.VDD = [["M9", 20.560, 25.000], ["M9", 20.560, 75.000], ["M9", 20.560, 125.000], ["M9", 20.560, 175.000], ["M9", 20.560, 225.000], ["M9", 74.560, 225.000], ["M9", 128.560, 225.000], ["M9", 171.760, 225.000], ["M9", 225.760, 225.000], ["M9", 20.560, 275.000], ["M9", 74.560, 275.000], ["M9", 128.560, 275.000], ["M9", 171.760, 275.000], ["M9", 225.760, 275.000], ["M9", 20.560, 325.000], ["M9", 74.560, 325.000], ["M9", 128.560, 325.000], ["M9", 171.760, 325.000], ["M9", 225.760, 325.000], ["M9", 20.560, 375.000], ["M9", 74.560, 375.000], ["M9", 128.560, 375.000], ["M9", 171.760, 375.000], ["M9", 225.760, 375.000]]
sources.VSS = [["M9", 49.360, 50.000], ["M9", 49.360, 100.000], ["M9", 49.360, 150.000], ["M9", 49.360, 200.000], ["M9", 103.360, 200.000], ["M9", 146.560, 200.000], ["M9", 200.560, 200.000], ["M9", 49.360, 250.000], ["M9", 103.360, 250.000], ["M9", 146.560, 250.000], ["M9", 200.560, 250.000], ["M9", 49.360, 300.000], ["M9", 103.360, 300.000], ["M9", 146.560, 300.000], ["M9", 200.560, 300.000], ["M9", 49.360, 350.000], ["M9", 103.360, 350.000], ["M9", 146.560, 350.000], ["M9", 200.560, 350.000], ["M9", 49.360, 400.000], ["M9", 103.360, 400.000], ["M9", 146.560, 400.000], ["M9", 200.560, 400.000]]
# end bumps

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

# interface: NIC side bits beyond the six that the interface defines
[[allow]]
what = "unread_input"
names = ["nic_inj_side[6]", "nic_inj_side[7]", "nic_inj_side[8]", "nic_inj_side[9]", "nic_inj_side[10]", "nic_inj_side[11]", "nic_inj_side[12]", "nic_inj_side[13]", "nic_inj_side[14]", "nic_inj_side[15]"]
reason = "the interface (NIC port) gives nic_inj_side[0] head, [1] tail, [4:2] VC and [5] poison, and all other bits as ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface (register map) has no writable field on these bits: COORD holds [5:0], [13:8], [21:16] and [29:24], and the other writable registers lie lower"

[[allow]]
what = "constant_output"
names = ["nic_ej_side[9]", "nic_ej_side[10]", "nic_ej_side[11]", "nic_ej_side[12]", "nic_ej_side[13]", "nic_ej_side[14]", "nic_ej_side[15]"]
reason = "the interface (NIC port) drives the ejection side bits above the source field as 0"

[[allow]]
what = "constant_output"
names = ["reg_rdata[23]", "reg_rdata[31]"]
reason = "the interface (register map): unused bits read 0, and no register has bit 23 or 31 set (ID is 0x44520001, COORD's fields end at bits 21 and 29)"
