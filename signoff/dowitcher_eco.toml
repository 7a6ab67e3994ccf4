# Sign-off configuration of the block dowitcher after release 1.4's functional ECO
include = "signoff/dowitcher_eco.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/dowitcher.v"
def = "build/eco/final/dowitcher.def"
gds = "build/eco/final/dowitcher.gds"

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
reason = "scan flops are swapped in and the 16 chains are stitched after the floorplan, the ECO's new registers joining them; functional mode holds scan_en low"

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
reason = "the core domain's released reset, into the ring port's two-stage synchronizer, so that frames are discarded while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.ring_addr", "u_ring_port.ring_data"]
reason = "address and data of a frame held in the ring domain for at least three ring cycles, read only in the cycle after the synchronized flag changes"

# Release 1.3's final layout, which the ECO starts from
[frozen]
start = "build/flow/final/dowitcher.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_099529_",
    "_124946_",
    "_124958_",
    "_124969_",
    "_124982_",
    "_124984_",
    "_124992_",
    "_124993_",
    "_125004_",
    "_125017_",
    "_125020_",
    "_134280_",
    "_148431_",
    "_148432_",
    "rebuffer6714",
    "g_engine*.u_engine.tap_exponent*",
    "u_record_merge.tap_exponent*",
]
reason = "the gates and buffers listed by name were the old header logic and its buffers, which drive nothing once the changed logic takes their loads and are swept; the 24 tap_exponent registers are the new flops on the clock tree's leaves"

# Cells added: the patched synthesis' own cells for the change are 102 (24 registers and the 78 gates of their cones
# and of the changed header logic, in flow/eco_patch.py's report). The layout adds a driver for each of the 11 start
# nets that take the change, a tie cell beside each register without a reset, and the buffers of the slew repairs on
# the kit's maximum rules, which the new nets' length from the engines to the record merge and the coupling on their
# neighbours call for (run r94: 11 drivers, 2 tie cells and 199 buffers). The bound is a little over three times the
# synthesis' count.
[[goal]]
figure = "cells_added"
max = 320

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again, recorded
[[goal]]
figure = "nets_rerouted"
