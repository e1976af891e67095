# the top's modes, macro model, inserted scan, allowed latches and
# crossings, common to revisions A0 and B0

[[mode]]
name = "func"
sdc = ["constraints/cram_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cram_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones and are stitched after placement"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where the allocator's scan chains pass into the top's chain tails; transparent while clk is low, they hold the last bit past the next rising edge"

# clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control", "u_ring.status_request", "u_ring.status_ack"]
stages = 2
reason = "control bits from the ring and the status request enter clk, and the status acknowledge enters ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_sync_core_reset.first_stage"]
stages = 2
reason = "the ring side sees the core reset through a two-stage synchronizer and shows CORE_RESET while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_snapshot"]
to = ["u_ring.status_shadow"]
reason = "the snapshot is loaded on clk only when request and acknowledge differ and holds until the acknowledge has crossed; the shadow loads it on ring_clk only when the synchronized acknowledge matches the request"

