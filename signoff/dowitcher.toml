# Sign-off configuration of the block dowitcher
include = "signoff/dowitcher.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/dowitcher.v"
def = "build/flow/final/dowitcher.def"
gds = "build/flow/final/dowitcher.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched after the floorplan; functional mode holds scan_en low"

[power]
workload = "test=workload,seed=1"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets still while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port reaches only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_port.ring_flag", "u_ring_port.ring_active"]
reason = "the ring's toggle flag and its out-of-reset flag, each into a synchronizer of the core domain (three stages for the flag, two for the reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]"]
reason = "the core domain's released reset, into the ring port's two-stage synchronizer, which the ring reset leaves alone, so that frames are discarded and the toggle flag is cleared only while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.ring_addr", "u_ring_port.ring_data"]
reason = "address and data of a frame held in the ring domain for at least three ring cycles, read only in the cycle after the synchronized flag changes"
