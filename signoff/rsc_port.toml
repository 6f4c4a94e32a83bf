include = "signoff/rsc_port.limits.toml"
design = "designs/rsc_port.json"

[files]
synth = "build/flow/rsc_port/results/asap7/rsc_port/base/1_2_yosys.v"
odb = "build/flow/rsc_port/results/asap7/rsc_port/base/6_final.odb"
gds = "build/flow/rsc_port/results/asap7/rsc_port/base/6_final.gds"

# partition budgets: the receive port gets the top's 380 ps (still without
# the measured top route and clock offset), every other port 40% of the period
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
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
sdc = ["constraints/rsc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the partition is tested where it stands in the top, so the top's SRAM is simulated too
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and chained after placement"

# Outputs that are constant at a partition by design (Interface specification,
# "Partition ports"): the top fills in the receive port number, and the
# descriptor's top bits are reserved as zero.
[[allow]]
what = "constant_output"
names = ["pay_tuser[1]", "pay_tuser[2]", "evt_close_data[0]", "evt_close_data[1]"]
reason = "the lane descriptor's and the completion word's port field is 0 at a partition; the top puts in the port number"

[[allow]]
what = "constant_output"
names = ["pay_tuser[58]", "pay_tuser[59]", "pay_tuser[60]", "pay_tuser[61]", "pay_tuser[62]", "pay_tuser[63]"]
reason = "lane descriptor bits 63:58 are reserved and always zero"

# Ring node: a four-phase request/acknowledge crossing with held data
# (rtl/lib/rsc_req_ack.sv). The ring side holds the address, write flag, write
# data and the install staging registers while req is up; the core side reads
# them only on the synchronised req. The core side holds the read data and
# error flag while ack is up; the ring side reads them only on the
# synchronised ack. The core's ready flag has a synchroniser of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_req_ack.req_q", "u_ring.u_req_ack.ack_q", "u_ring.core_ready_q"]
reason = "request and acknowledge of the ring node's handshake, and the core's ready flag, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_addr", "u_ring.core_write", "u_ring.core_wdata", "u_ring.stage_q"]
reason = "ring-side request data, held while req is up and read in the core clock only on the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_rdata", "u_ring.hs_error"]
to = ["ring_out_data"]
reason = "core-side response data, held while ack is up and read in the ring clock only on the synchronised ack"
