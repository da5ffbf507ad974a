include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

[vars]
build = "build/flow/rtr_port"

[files]
synth = "$build/synth/netlist.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/rtr_port/fast.sdc"]

[[mode]]
name = "compat"
sdc = ["constraints/rtr_port/compat.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port/shift.sdc"]

# phy receive, against rx_clk at its pin
[[timing.port]]
name = "phyrx_*"
modes = ["fast"]
input_ns = [0.060, 0.450]
against = "pin"

[[timing.port]]
name = "phyrx_*"
modes = ["compat"]
input_ns = [0.060, 0.720]
against = "pin"

# phy transmit, against the forwarded clock
[[timing.port]]
name = "phytx_*"
modes = ["fast"]
output_ns = [-0.060, 0.400]
against = "pin"

[[timing.port]]
name = "phytx_*"
modes = ["compat"]
output_ns = [-0.060, 0.640]
against = "pin"

# core side, the top's share of the one-cycle path across the boundary
[[timing.port]]
name = "p2t_*"
modes = ["fast", "compat"]
output_ns = [0.0, 0.790]

[[timing.port]]
name = "t2p_*"
modes = ["fast", "compat"]
input_ns = [0.0, 0.790]

[[timing.port]]
name = "cfg_*"
modes = ["fast", "compat"]
input_ns = [0.0, 0.790]

[[timing.port]]
name = "port_id*"
modes = ["fast", "compat"]
input_ns = [0.0, 0.790]

# scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n", "rx_rst_n"]
reason = "asynchronous reset pins, each taken by rtr_rst_sync in every domain it reaches"

# crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rxfifo.wr_gray", "u_rxfifo.rd_gray", "u_txfifo.wr_gray", "u_txfifo.rd_gray"]
reason = "Gray pointers, one bit changes per step, through the two-flop rtr_sync of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rxfifo.wr_ready", "u_rxfifo.rd_ready", "u_txfifo.wr_ready", "u_txfifo.rd_ready"]
reason = "each side's out-of-reset flag, a level that changes only at a reset of its own domain, through the two-flop rtr_sync of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_rxfifo.storage*", "u_txfifo.storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# link state into the receive side
[[crossing]]
scheme = "synchroniser"
from = ["u_link.link_up"]
reason = "UP or not, used by the receive side for pair alignment and stable while the link is quiet at a change"

# transmit clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_txclk.rate_sel", "u_txclk.en_fast", "u_txclk.en_slow"]
reason = "the rate request and each link side's enable, seen by the other domains through rtr_sync"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the ports stand tied in the RTL until then"

# structure
[[allow]]
what = "unread_input"
names = ["port_id"]
reason = "the port's direction, tied at the top for each copy; no logic of this revision reads it, and the pin stays as the interface gives it"
