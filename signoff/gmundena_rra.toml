include = "signoff/gmundena_rra.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/gmundena_rra/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gmundena_rra/base/6_final.odb"
gds = "build/flow/results/asap7/gmundena_rra/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that flow/scan_stitch.tcl places where a scan chain passes from one clock tree to another; they are in the shift path only"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by rra_resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.ring_acknowledge", "u_resets.reset_d2"]
reason = "ring request and acknowledge of the four-phase handshake, and the flag that the synchronous domains are in reset, each through rra_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.write", "u_ring.write_data"]
to = ["u_regs.access_address", "u_regs.access_write", "u_regs.access_data"]
reason = "held by the ring node while request is high; rra_regs loads them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_read_data", "u_regs.ring_error"]
to = ["u_ring.held_data", "u_ring.held_header"]
reason = "held by rra_regs while acknowledge is high; the ring node loads them when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"
