include = "signoff/nfa_cluster.limits.toml"
design = "designs/nfa_cluster.json"
patience = 4

# the routed tile's views and layout; -D tile=... and -D tile_gds=... point at
# another set, such as a snapshot taken while the tile flow runs again
[vars]
tile = "build/nfa_tile/abstract"
tile_gds = "build/nfa_tile/final/6_final.gds"

# the cluster after its ECO rounds; -D cluster_odb=... and -D cluster_gds=...
# judge another database, such as a trial ECO
cluster_odb = "build/nfa_cluster/eco2/6_final.odb"
cluster_gds = "build/nfa_cluster/eco2/6_final.gds"

[files]
synth = "build/nfa_cluster/synth/1_2_yosys.v"
odb = "$cluster_odb"
gds = "$cluster_gds"

[[mode]]
name = "func"
sdc = ["constraints/nfa_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

# scan ports, against the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# functional ports keep their functional budgets in shift mode
[[timing.port]]
name = "s0_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s1_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the hardened tile
[[macro]]
name = "nfa_tile"
lef = "$tile/nfa_tile.lef"
lib = { slow = "$tile/nfa_tile_slow.lib", typical = "$tile/nfa_tile_typical.lib", fast = "$tile/nfa_tile_fast.lib" }
gds = "$tile_gds"

# the flow swaps every flop for its scan twin after synthesis and stitches the chains after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after synthesis except the reset synchronizers' set and reset flops, which have no scan twin. After global placement the top's flops are stitched by location into chains 32 to 35, and each tile chain is joined to its own scan output"

# IR drop is fed at the bump plan's positions, four rows of seven bumps a rail,
# each on the centre of an M9 strap of its rail
[power]
sources.VDD = [
  ["M9", 13.6, 25.92], ["M9", 67.6, 25.92], ["M9", 121.6, 25.92], ["M9", 175.6, 25.92], ["M9", 229.6, 25.92], ["M9", 283.6, 25.92], ["M9", 348.4, 25.92],
  ["M9", 13.6, 77.76], ["M9", 67.6, 77.76], ["M9", 121.6, 77.76], ["M9", 175.6, 77.76], ["M9", 229.6, 77.76], ["M9", 283.6, 77.76], ["M9", 348.4, 77.76],
  ["M9", 13.6, 129.60], ["M9", 67.6, 129.60], ["M9", 121.6, 129.60], ["M9", 175.6, 129.60], ["M9", 229.6, 129.60], ["M9", 283.6, 129.60], ["M9", 348.4, 129.60],
  ["M9", 13.6, 181.44], ["M9", 67.6, 181.44], ["M9", 121.6, 181.44], ["M9", 175.6, 181.44], ["M9", 229.6, 181.44], ["M9", 283.6, 181.44], ["M9", 348.4, 181.44],
]
sources.VSS = [
  ["M9", 40.6, 25.92], ["M9", 94.6, 25.92], ["M9", 148.6, 25.92], ["M9", 202.6, 25.92], ["M9", 256.6, 25.92], ["M9", 310.6, 25.92], ["M9", 375.4, 25.92],
  ["M9", 40.6, 77.76], ["M9", 94.6, 77.76], ["M9", 148.6, 77.76], ["M9", 202.6, 77.76], ["M9", 256.6, 77.76], ["M9", 310.6, 77.76], ["M9", 375.4, 77.76],
  ["M9", 40.6, 129.60], ["M9", 94.6, 129.60], ["M9", 148.6, 129.60], ["M9", 202.6, 129.60], ["M9", 256.6, 129.60], ["M9", 310.6, 129.60], ["M9", 375.4, 129.60],
  ["M9", 40.6, 181.44], ["M9", 94.6, 181.44], ["M9", 148.6, 181.44], ["M9", 202.6, 181.44], ["M9", 256.6, 181.44], ["M9", 310.6, 181.44], ["M9", 375.4, 181.44],
]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "outside pin, asserted asynchronously and released through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "outside pin, asserted asynchronously and released through the two-flop reset synchronizer u_apb_reset"

# configuration handshake between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.ack", "u_core_reset.u_gate"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer, and the core reset state into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_config.ack_rdata", "u_config.ack_error"]
reason = "held stable while the request or acknowledge is high, and taken only on the synchronized strobe"

# constant bits of the report beat
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[63]", "m_axis_tdata[62]", "m_axis_tdata[61]", "m_axis_tdata[60]", "m_axis_tdata[59]"]
reason = "bits 63 to 59 of a report beat are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]"]
reason = "APB addresses are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer from apb_psel in its setup phase and ends it with apb_pready in the access phase, so apb_penable adds nothing it needs"
