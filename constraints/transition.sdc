# Dowitcher data transition limit

# Data pins switch within 0.6 ns at every corner and mode, on the sign-off's parasitics and at slow on the kit's
# maximum extraction rules (specification, data path electrical rules). The clock-path limit of 0.25 ns is
# tighter on clock pins. The modes' constraints hold it for the sign-off and the views. The layout holds it in its
# slew ECO on the routed wires, so the placement and clock tree ahead of it stay those of release 1.2.
set_max_transition 0.6 [current_design]
