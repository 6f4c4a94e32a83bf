include = "signoff/rsc_top.limits.toml"
design = "designs/rsc_top.json"

# work areas of the top and of the partition, and the partition's views
[vars]
flow = "build/flow"
port_flow = "build/flow"
port_views = "build/flow/rsc_port_abstract"

[files]
synth = "$flow/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb = "$flow/rsc_top/results/asap7/rsc_top/base/6_final.odb"
gds = "$flow/rsc_top/results/asap7/rsc_top/base/6_final.gds"

# Bump map on M9, printed by flow/rsc_top/bumps.tcl from the routed
# database. The top's 2% of static drop is fed from six rows of bumps 30 um
# apart, VDD and VSS rows in turn. Along a row the bumps stand 43.2 um apart
# on every second M9 strap of their net, and the VSS rows are set off by one
# strap pair. That gives each rail one bump per 2,600 um2 (a 51 um square
# pitch), and neighbouring bumps stand 35 um apart. M9 is thin, so each 16 um
# pad feeds its strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 8.280, 10.260],
  ["M9", 8.280, 16.260],
  ["M9", 8.280, 22.260],
  ["M9", 51.480, 10.260],
  ["M9", 51.480, 16.260],
  ["M9", 51.480, 22.260],
  ["M9", 94.680, 10.260],
  ["M9", 94.680, 16.260],
  ["M9", 94.680, 22.260],
  ["M9", 137.880, 10.260],
  ["M9", 137.880, 16.260],
  ["M9", 137.880, 22.260],
  ["M9", 181.080, 10.260],
  ["M9", 181.080, 16.260],
  ["M9", 181.080, 22.260],
  ["M9", 224.280, 10.260],
  ["M9", 224.280, 16.260],
  ["M9", 224.280, 22.260],
  ["M9", 267.480, 10.260],
  ["M9", 267.480, 16.260],
  ["M9", 267.480, 22.260],
  ["M9", 310.680, 10.260],
  ["M9", 310.680, 16.260],
  ["M9", 310.680, 22.260],
  ["M9", 353.880, 10.260],
  ["M9", 353.880, 16.260],
  ["M9", 353.880, 22.260],
  ["M9", 397.080, 10.260],
  ["M9", 397.080, 16.260],
  ["M9", 397.080, 22.260],
  ["M9", 440.280, 10.260],
  ["M9", 440.280, 16.260],
  ["M9", 440.280, 22.260],
  ["M9", 483.480, 10.260],
  ["M9", 483.480, 16.260],
  ["M9", 483.480, 22.260],
  ["M9", 526.680, 10.260],
  ["M9", 526.680, 16.260],
  ["M9", 526.680, 22.260],
  ["M9", 569.880, 10.260],
  ["M9", 569.880, 16.260],
  ["M9", 569.880, 22.260],
  ["M9", 613.080, 10.260],
  ["M9", 613.080, 16.260],
  ["M9", 613.080, 22.260],
  ["M9", 656.280, 10.260],
  ["M9", 656.280, 16.260],
  ["M9", 656.280, 22.260],
  ["M9", 8.280, 70.260],
  ["M9", 8.280, 76.260],
  ["M9", 8.280, 82.260],
  ["M9", 51.480, 70.260],
  ["M9", 51.480, 76.260],
  ["M9", 51.480, 82.260],
  ["M9", 94.680, 70.260],
  ["M9", 94.680, 76.260],
  ["M9", 94.680, 82.260],
  ["M9", 137.880, 70.260],
  ["M9", 137.880, 76.260],
  ["M9", 137.880, 82.260],
  ["M9", 181.080, 70.260],
  ["M9", 181.080, 76.260],
  ["M9", 181.080, 82.260],
  ["M9", 224.280, 70.260],
  ["M9", 224.280, 76.260],
  ["M9", 224.280, 82.260],
  ["M9", 267.480, 70.260],
  ["M9", 267.480, 76.260],
  ["M9", 267.480, 82.260],
  ["M9", 310.680, 70.260],
  ["M9", 310.680, 76.260],
  ["M9", 310.680, 82.260],
  ["M9", 353.880, 70.260],
  ["M9", 353.880, 76.260],
  ["M9", 353.880, 82.260],
  ["M9", 397.080, 70.260],
  ["M9", 397.080, 76.260],
  ["M9", 397.080, 82.260],
  ["M9", 440.280, 70.260],
  ["M9", 440.280, 76.260],
  ["M9", 440.280, 82.260],
  ["M9", 483.480, 70.260],
  ["M9", 483.480, 76.260],
  ["M9", 483.480, 82.260],
  ["M9", 526.680, 70.260],
  ["M9", 526.680, 76.260],
  ["M9", 526.680, 82.260],
  ["M9", 569.880, 70.260],
  ["M9", 569.880, 76.260],
  ["M9", 569.880, 82.260],
  ["M9", 613.080, 70.260],
  ["M9", 613.080, 76.260],
  ["M9", 613.080, 82.260],
  ["M9", 656.280, 70.260],
  ["M9", 656.280, 76.260],
  ["M9", 656.280, 82.260],
  ["M9", 8.280, 130.260],
  ["M9", 8.280, 136.260],
  ["M9", 8.280, 142.260],
  ["M9", 51.480, 130.260],
  ["M9", 51.480, 136.260],
  ["M9", 51.480, 142.260],
  ["M9", 94.680, 130.260],
  ["M9", 94.680, 136.260],
  ["M9", 94.680, 142.260],
  ["M9", 137.880, 130.260],
  ["M9", 137.880, 136.260],
  ["M9", 137.880, 142.260],
  ["M9", 181.080, 130.260],
  ["M9", 181.080, 136.260],
  ["M9", 181.080, 142.260],
  ["M9", 224.280, 130.260],
  ["M9", 224.280, 136.260],
  ["M9", 224.280, 142.260],
  ["M9", 267.480, 130.260],
  ["M9", 267.480, 136.260],
  ["M9", 267.480, 142.260],
  ["M9", 310.680, 130.260],
  ["M9", 310.680, 136.260],
  ["M9", 310.680, 142.260],
  ["M9", 353.880, 130.260],
  ["M9", 353.880, 136.260],
  ["M9", 353.880, 142.260],
  ["M9", 397.080, 130.260],
  ["M9", 397.080, 136.260],
  ["M9", 397.080, 142.260],
  ["M9", 440.280, 130.260],
  ["M9", 440.280, 136.260],
  ["M9", 440.280, 142.260],
  ["M9", 483.480, 130.260],
  ["M9", 483.480, 136.260],
  ["M9", 483.480, 142.260],
  ["M9", 526.680, 130.260],
  ["M9", 526.680, 136.260],
  ["M9", 526.680, 142.260],
  ["M9", 569.880, 130.260],
  ["M9", 569.880, 136.260],
  ["M9", 569.880, 142.260],
  ["M9", 613.080, 130.260],
  ["M9", 613.080, 136.260],
  ["M9", 613.080, 142.260],
  ["M9", 656.280, 130.260],
  ["M9", 656.280, 136.260],
  ["M9", 656.280, 142.260],
]
sources.VSS = [
  ["M9", 26.680, 40.260],
  ["M9", 26.680, 46.260],
  ["M9", 26.680, 52.260],
  ["M9", 69.880, 40.260],
  ["M9", 69.880, 46.260],
  ["M9", 69.880, 52.260],
  ["M9", 113.080, 40.260],
  ["M9", 113.080, 46.260],
  ["M9", 113.080, 52.260],
  ["M9", 156.280, 40.260],
  ["M9", 156.280, 46.260],
  ["M9", 156.280, 52.260],
  ["M9", 199.480, 40.260],
  ["M9", 199.480, 46.260],
  ["M9", 199.480, 52.260],
  ["M9", 242.680, 40.260],
  ["M9", 242.680, 46.260],
  ["M9", 242.680, 52.260],
  ["M9", 285.880, 40.260],
  ["M9", 285.880, 46.260],
  ["M9", 285.880, 52.260],
  ["M9", 329.080, 40.260],
  ["M9", 329.080, 46.260],
  ["M9", 329.080, 52.260],
  ["M9", 372.280, 40.260],
  ["M9", 372.280, 46.260],
  ["M9", 372.280, 52.260],
  ["M9", 415.480, 40.260],
  ["M9", 415.480, 46.260],
  ["M9", 415.480, 52.260],
  ["M9", 458.680, 40.260],
  ["M9", 458.680, 46.260],
  ["M9", 458.680, 52.260],
  ["M9", 501.880, 40.260],
  ["M9", 501.880, 46.260],
  ["M9", 501.880, 52.260],
  ["M9", 545.080, 40.260],
  ["M9", 545.080, 46.260],
  ["M9", 545.080, 52.260],
  ["M9", 588.280, 40.260],
  ["M9", 588.280, 46.260],
  ["M9", 588.280, 52.260],
  ["M9", 631.480, 40.260],
  ["M9", 631.480, 46.260],
  ["M9", 631.480, 52.260],
  ["M9", 674.680, 40.260],
  ["M9", 674.680, 46.260],
  ["M9", 674.680, 52.260],
  ["M9", 26.680, 100.260],
  ["M9", 26.680, 106.260],
  ["M9", 26.680, 112.260],
  ["M9", 69.880, 100.260],
  ["M9", 69.880, 106.260],
  ["M9", 69.880, 112.260],
  ["M9", 113.080, 100.260],
  ["M9", 113.080, 106.260],
  ["M9", 113.080, 112.260],
  ["M9", 156.280, 100.260],
  ["M9", 156.280, 106.260],
  ["M9", 156.280, 112.260],
  ["M9", 199.480, 100.260],
  ["M9", 199.480, 106.260],
  ["M9", 199.480, 112.260],
  ["M9", 242.680, 100.260],
  ["M9", 242.680, 106.260],
  ["M9", 242.680, 112.260],
  ["M9", 285.880, 100.260],
  ["M9", 285.880, 106.260],
  ["M9", 285.880, 112.260],
  ["M9", 329.080, 100.260],
  ["M9", 329.080, 106.260],
  ["M9", 329.080, 112.260],
  ["M9", 372.280, 100.260],
  ["M9", 372.280, 106.260],
  ["M9", 372.280, 112.260],
  ["M9", 415.480, 100.260],
  ["M9", 415.480, 106.260],
  ["M9", 415.480, 112.260],
  ["M9", 458.680, 100.260],
  ["M9", 458.680, 106.260],
  ["M9", 458.680, 112.260],
  ["M9", 501.880, 100.260],
  ["M9", 501.880, 106.260],
  ["M9", 501.880, 112.260],
  ["M9", 545.080, 100.260],
  ["M9", 545.080, 106.260],
  ["M9", 545.080, 112.260],
  ["M9", 588.280, 100.260],
  ["M9", 588.280, 106.260],
  ["M9", 588.280, 112.260],
  ["M9", 631.480, 100.260],
  ["M9", 631.480, 106.260],
  ["M9", 631.480, 112.260],
  ["M9", 674.680, 100.260],
  ["M9", 674.680, 106.260],
  ["M9", 674.680, 112.260],
  ["M9", 26.680, 160.260],
  ["M9", 26.680, 166.260],
  ["M9", 26.680, 172.260],
  ["M9", 69.880, 160.260],
  ["M9", 69.880, 166.260],
  ["M9", 69.880, 172.260],
  ["M9", 113.080, 160.260],
  ["M9", 113.080, 166.260],
  ["M9", 113.080, 172.260],
  ["M9", 156.280, 160.260],
  ["M9", 156.280, 166.260],
  ["M9", 156.280, 172.260],
  ["M9", 199.480, 160.260],
  ["M9", 199.480, 166.260],
  ["M9", 199.480, 172.260],
  ["M9", 242.680, 160.260],
  ["M9", 242.680, 166.260],
  ["M9", 242.680, 172.260],
  ["M9", 285.880, 160.260],
  ["M9", 285.880, 166.260],
  ["M9", 285.880, 172.260],
  ["M9", 329.080, 160.260],
  ["M9", 329.080, 166.260],
  ["M9", 329.080, 172.260],
  ["M9", 372.280, 160.260],
  ["M9", 372.280, 166.260],
  ["M9", 372.280, 172.260],
  ["M9", 415.480, 160.260],
  ["M9", 415.480, 166.260],
  ["M9", 415.480, 172.260],
  ["M9", 458.680, 160.260],
  ["M9", 458.680, 166.260],
  ["M9", 458.680, 172.260],
  ["M9", 501.880, 160.260],
  ["M9", 501.880, 166.260],
  ["M9", 501.880, 172.260],
  ["M9", 545.080, 160.260],
  ["M9", 545.080, 166.260],
  ["M9", 545.080, 172.260],
  ["M9", 588.280, 160.260],
  ["M9", 588.280, 166.260],
  ["M9", 588.280, 172.260],
  ["M9", 631.480, 160.260],
  ["M9", 631.480, 166.260],
  ["M9", 631.480, 172.260],
  ["M9", 674.680, 160.260],
  ["M9", 674.680, 166.260],
  ["M9", 674.680, 172.260],
]

# Budgets for the ports that the specification's table leaves out. Test and
# reset ports get 40% of their clock's period. In shift mode the stream and
# ring ports keep their functional budgets, which the shift SDC applies too.
[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hw*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rel*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/rsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "rsc_port"
lef = "$port_views/rsc_port.lef"
gds = "$port_flow/rsc_port/results/asap7/rsc_port/base/6_final.gds"
lib = { slow = "$port_views/rsc_port_slow.lib", fast = "$port_views/rsc_port_fast.lib", typical = "$port_views/rsc_port_typical.lib" }

# Host-write lane descriptors (Interface, "Lane descriptor"): lane 0 carries
# a beat on every valid beat, stream 0 serves ports 0 and 1, and stream 1
# ports 2 and 3, so these bits never change.
[[allow]]
what = "constant_output"
names = ["hw0_tuser[0]", "hw1_tuser[0]"]
reason = "lane 0's valid bit is set on every host-write beat"

[[allow]]
what = "constant_output"
names = ["hw0_tuser[2]", "hw0_tuser[66]", "hw1_tuser[2]"]
reason = "bit 1 of a lane's port field is 0 on the stream of ports 0 and 1, and 1 in lane 0 of the stream of ports 2 and 3, where lane 0 always carries a beat"

# Top ring node: the same request/acknowledge crossing with held data as a
# partition's (rtl/lib/rsc_req_ack.sv), and four status flags, each a
# register of its own into a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_req_ack.req_q", "u_ring.u_req_ack.ack_q", "u_ring.core_ready_q", "u_ring.u_empty0_sync.d", "u_ring.u_empty1_sync.d", "u_ring.u_live0_sync.d", "u_ring.u_live1_sync.d"]
reason = "request and acknowledge of the ring node's handshake, the core's ready flag and the pairs' live and empty flags, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_q1"]
reason = "core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_q1"]
reason = "ring reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_addr", "u_ring.core_write", "u_ring.core_wdata"]
reason = "ring-side request data, held while req is up and read in the core clock (slot enables, read data select) only on the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_rdata", "u_ring.hs_error"]
to = ["chain_data"]
reason = "core-side response data, held while ack is up and read in the ring clock only on the synchronised ack"

# In functional mode scan_en is held at 0, so the scan inputs reach only
# deselected SI pins inside the partitions; the shift mode times them.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs feed only scan flops' SI pins, deselected by the held scan_en in functional mode; their setup is left to the shift mode"

# scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and chained after placement"
