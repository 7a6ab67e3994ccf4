Run r11: the whole sign-off
===========================

The whole sign-off was run in one piece on the r08 layout at commit
``5da2e96``, with ``signoff run signoff/dowitcher.toml --record -j 12``. It
gave SIGNOFF PASS: 29 checks passed, in both modes and at every corner, and
five had nothing to judge. It took 73 minutes of wall time, about an hour of it in
DRC, and up to 30 GB of memory. The run wrote its figures to
runs/signoff.csv.

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  bench        15 of 15 items passed, 50 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  crossings    9 of 9 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  macros       11 of 11 items passed, 266 s
    PASS  electrical   19 of 19 items passed, 289 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  corners      12 of 12 items passed, 299 s
    PASS  slack        39 of 39 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 522 s
    PASS  constrained  19 of 19 items passed, 522 s
    PASS  clocks       16 of 16 items passed, 525 s
    PASS  sdc          21 of 21 items passed, 526 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  gatesim      22 of 22 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  lvs          11 of 11 items passed, 1064 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  routing      6 of 6 items passed, 1172 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 4360 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dowitcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each kind::

    setup/func/slow_1p08V_125C   0.096239 ns, g_engine[1].u_engine.step2_i[3]$_DFF_P_/Q to g_engine[1].u_engine.write_data[7]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C    0.084879 ns, u_remodulator.rm_x1[20]$_DFF_P_/Q to u_remodulator.rm_x0[20]$_DFF_P_/SCD
    output_hold/func/fast_1p32V_m40C  0.099227 ns, u_ring_port.ring_out_data[6]$_DFF_PP0_/Q to ring_out_data[6]
    removal/func/fast_1p32V_m40C 0.12318 ns, u_ring_reset_sync.stage[1]$_DFF_PN0_/Q to u_ring_port.ring_out_data[5]$_DFF_PP0_/RESET_B
    setup/shift/slow_1p08V_125C  0.91804 ns, u_ring_port.ring_data[3]$_DFFE_PP_/Q to u_config_registers.staged_forget[0]$_DFFE_PP0P_/D

Other figures::

    power    161.6 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    ir       drop/VDD 0.04025 % (at most 3), drop/VSS 0.04875 % (at most 3)
    coverage lines 99.682 % (1881 of 1887), branches 99.395 % (1150 of 1157)
    mutants  29 of 30 caught (at least 85%), 16 of 20 in control (at least 70%)
    clocks   port_skew/func/slow_1p08V_125C/clk_core 0.11886 ns (at most 0.5), mean 1.806 ns
    drc      ran 862 KLayout rules, no marker; density not checked
    size     1.0584e+05 cells, buffers and ties aside

The sign-off's setup slack at slow (0.096 ns) is smaller than the flow's
(0.252 ns), and its hold slack at fast (0.085 ns) a little larger than the
flow's (0.077 ns), because it reads its own extraction of the layout.

What the sign-off left out, as its notes say: the SRAMs are the kit's black
boxes in DRC and LVS, DRC ran without the density rules, 698 of 63,955 compare
points of the RTL proof (the engines' multiplier products) rest on 20,000
random cycles, and the netlist is compared with scan held off. Nothing in the
configuration is frozen, no view is listed under [[rebuilt]], the design has
one level and no [[fault]] of its own, and the record check only wrote the
figures, since runs/signoff.csv did not exist before.

The project's own items stay open beside it (signoff/pending): the utilization
of 63.1% against 62% (runs/r13_rtl_freeze.rst), and the locked cell limit,
which is twice the requirements' figure.

Repeat through make signoff (r17)
---------------------------------

``make signoff`` was then run at commit ``e3229ce`` on the same layout, with
every flow stage kept. It ran the equivalence proof, the floorplan, scan,
four-state, clock, view and abutment checks, all passing, and then the whole
sign-off on 8 cores, which gave SIGNOFF PASS with 30 checks passed. The record
check now compared the run with runs/signoff.csv and passed on all 20 items,
and every figure equalled r11's. The whole target took 100 minutes, 81 of them
in the sign-off. The sign-off's own clock figures at slow were a mean register
arrival of 1.806 ns and a register skew of 0.222 ns.
