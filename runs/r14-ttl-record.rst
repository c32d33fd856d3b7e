Run 14: the recorded whole sign-off of release 1.1
==================================================

Commit 5e1a013, built from a clean clone with ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. The run builds release 1.0's final database from the sources, makes the ECO of
release 1.1 on it (``flow/eco.tcl``), takes the ECO's layout through every check of
``signoff/iprs_ttl.toml``, and runs the project's own checks on both final layouts. Since run 12 the
ECO's new flip-flops carry the database's escaped brackets in their names (commit 7a6f6ec), and two
unused lists left its first-placement loop (commit 5e1a013). The whole ``make signoff`` took 3 h 9 min:
the flow of release 1.0 to GDS and its views, and the ECO to GDS and its views, 27 min with CI's run
beside it; the sign-off command 2 h 27 min; and the project's own checks 15 min.

Release 1.0 rebuilt
-------------------

The clean build gave release 1.0's final DEF, netlist, SPEF and database byte for byte, with the SHA-256
sums of runs 11 and 12 (runs/r12-ttl-eco.rst), so release 1.0's SIGNOFF PASS of run 11 stands for the
database on which the ECO is made. The release 1.0 hand-off that ``make compare-releases`` built from
this build has these sums, for a later build to compare with (the GDS carries date stamps):

.. code-block:: text

    a6f7fdb256baa61cc41cb27d26980b3776c4c8320aa117b07fb59458ac287a9e  func.sdc
    5331257d474543d331ed3c056565a3cce7f4eb18d66564d05bcd619f631ed4ef  iprs.lef
    a847bbfee5816bd185157b2514f5acfb8537da79bbe2e87977c237ba6b156c53  iprs.spef
    29aede94f1f12701d9a63edadf1d3c9ab76401a78c10d4a123a8d35de8d7c25f  iprs.v
    4cb35ac74665acdb75ea202c1a61e08526424119081bbce5c1d6ff0aee8ca360  iprs_ff.lib
    8e5feb05deadbebbd889515635c6e879e438b183c325033b135ce0ade40891b5  iprs_pg.v
    6292e8a1b6f9fded717dff8752dbfc01a19c1cb8c66457b35a12d9b68a2f0258  iprs_ss.lib
    a2748cd0be2cad23ea52ed2ea703327970a0c22723327bf9fb7bafb30d944567  iprs_tt.lib
    c70cf47a908e773fec7c3624a92c48445b886ced7e3d4b6d964bb485a638c2db  shift.sdc

The ECO
-------

The patched synthesis kept every register of release 1.0 by name and added the 14 flag registers
(``PASS registers the base list stands whole and 14 registers are added``). The ECO stage read release
1.0's final database and wrote the routed one in 18 s::

    eco: 86041 start cells, 149 added, 2 removed, 0 resized, 0 moved
    eco: 14 flip-flops, 101 gates, 6 scan buffers, 28 scan delay cells, 2 ports re-driven
    eco: 275 nets routed again, drc 0
    eco: chain lengths before 750 to 751, after 751 to 752

Release 1.0 has no spare cells, so this is an all-layer ECO that keeps the placement: every start cell was
locked while the new ones were legalized, and none moved or changed size. The two removed cells are the
tie cells of bit 13 of ``hv0_data`` and ``hv1_data``, whose port buffers take the flag in their place.
Nothing was routed again from scratch: the incremental global route and the detailed route took only the
275 nets that the ECO made or changed.

The ECO's final database, netlist and SPEF:

.. code-block:: text

    cbdafca4ad66070a26f22bbdaffc0ff7919301e80e79f353dd70ef695f4d5abc  final/iprs.def
    6fea38f1245857c7d3de10e44ca917d96b2a14f26cdf96d71ad343518cff1415  final/iprs.v
    b1b499d748782554b3be6b84b34c4901730af2a05817ccc0ac209f4c061eb09a  final/iprs.spef
    7e2a461c609a830b2ba4241bef52e6be79b837cec93fb46afd1e9a61ebcb1149  final/iprs.odb

The flow's final report on it read a slow-corner setup WNS of +44.2 ps and hold WNS of +16.6 ps, a
fast-corner hold WNS of +9.4 ps, and no slew violation, with 86,188 instances and a design area of
27,379 um2 (27,362 for release 1.0).

Verdict
-------

.. code-block:: text

    signoff run signoff/iprs_ttl.toml -j 8 --record
    signoff 1.6d: iprs_ttl (block, asap7); logs in /var/cache/iprs-rec-build/signoff/iprs_ttl
    ...
    PASS  frozen       6 of 6 items passed, 976 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 14 changes
    ...
    PASS  exceptions   3 of 3 items passed, 8193 s
    PASS  clocks       10 of 10 items passed, 8195 s
    PASS  constrained  19 of 19 items passed, 8196 s
    PASS  sdc          20 of 20 items passed, 8203 s
    PASS  routing      6 of 6 items passed, 8842 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    ...
    SIGNOFF PASS iprs_ttl: 30 passed; not applicable: antenna, levels, faults, record

Thirty checks passed. antenna (no antenna rules in the kit), levels (no hardened block), faults (no
project fault listed) and record (a recording run writes its figures and compares none) do not apply.
The report lists no check as not run. The frozen check compared the ECO's layout with release 1.0's final
DEF as this build made it, and found no change in outline, pins, pin order, placement or clock tree but
the two tie cells and the 14 flag flip-flops that its ``except`` list names, and no listed name that
matched no change. ``--record`` added 16 rows for ``iprs_ttl`` to runs/signoff.csv and kept release
1.0's rows for ``iprs``.

Excerpts of the report
----------------------

.. code-block:: text

    slack        setup/func/SS   0.056229 ns (at least 0), g_slice[0].u_chain.l4_shift_4[9]$_DFF_P_/QN
                                 to g_slice[0].u_chain.tunnel_window_5[48]$_DFF_P_/D
    slack        hold/func/SS    0.01559 ns (at least 0), g_slice[1].u_chain.outer_l3_7[182]$_DFF_P_/QN
                                 to g_slice[1].u_chain.outer_l3_8_n[182]$_DFF_P_/D
    slack        hold/func/FF    0.007978 ns (at least 0), agg_data[858]
                                 to u_ingress.g_input_lane[3].lane_data[90]$_DFF_P_/D
    slack        setup/shift/SS  4.5302 ns (at least 0), agg_eop[2] to u_ingress.end_first_0[11]$_DFF_P_/D
    clocks       port_skew/func/SS/core_clk  0.019976 ns (at most 0.04545); 0 of 4366 port registers over
    clocks       port_skew/func/FF/core_clk  0.019818 ns (at most 0.04545); 0 of 4366 port registers over
    clocks       slew/func/TT    40.287 ps (at most 60), g_slice[1].u_vector.vector_ttl_expired$_DFF_P_/CLK;
                                 0 of 24037 pins over
    electrical   slew/func/SS    0 pins over; worst u_egress.g_data_lane[0].u_gate.u_cell_r1_7_2/SE
                                 0.2547 ns (at most 0.32)
    ir           drop/VDD        2.477 % (at most 3), 17.3 mV at output16287 (124.146, 267.57)
    ir           drop/VSS        2.2513 % (at most 3), 15.8 mV at clock_tap_7_4_0 (195.426, 140.4)
    power        total           154 mW on the run test=workload, mode func, corner TT
    bench        run/test=ttl    BENCH PASS
    gatesim      final/test=ttl  passes from seed1, seed2, seed3, ones
    coverage     lines           100 % (at least 90), 604 of 604 covered
    coverage     branches        100 % (at least 90), 177 of 177 covered
    mutants      all             100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    mutants      control         100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    routing      opens           0 of 85140 signal nets open
    goals        cells_added     149 (at most 171)
    goals        cells_removed   2 (at most 2)
    goals        cells_resized   0 (at most 0)
    goals        cells_moved     0 (at most 0)

Figures
-------

=========================================  ============================  ============================
figure                                     release 1.0 (run 11)          release 1.1 (run 14)
=========================================  ============================  ============================
setup, func, SS                            +56.2 ps                      +56.2 ps
hold, func, SS and FF                      +15.6 ps, +7.7 ps             +15.6 ps, +8.0 ps
setup, shift, SS                           +4.530 ns                     +4.530 ns
port registers from the mean, SS and FF    20.0 ps, 19.9 ps              20.0 ps, 19.8 ps
clock slew at the registers, TT            39.1 ps                       40.3 ps
worst signal slew                          254.7 ps                      254.7 ps
IR drop, VDD and VSS                       2.48%, 2.25%                  2.48%, 2.25%
power at TT on the bench workload          154.0 mW                      154.0 mW
bench                                      1126.5 Gb/s, 2200.2 Mpps,     1126.5 Gb/s, 2200.2 Mpps,
                                           latency 11 cycles             latency 11 cycles
coverage                                   100% lines, 100% branches     100% lines, 100% branches
                                                                         (604 and 177 points)
mutants                                    30 of 30, 20 of 20            30 of 30, 20 of 20
flow's final setup at SS, hold at FF       +44.1 ps, +9.4 ps             +44.2 ps, +9.4 ps
=========================================  ============================  ============================

The worst setup path at SS, the worst signal slew and the IR drop are those of release 1.0. The worst
clock slew at TT now lies on a new flag flip-flop's clock pin, 1.2 ps above release 1.0's worst. Hold at
FF rose by 0.3 ps on the same path from ``agg_data[858]``.

The project's own checks
------------------------

``make own-checks`` on release 1.0's final layout and ``make eco-checks`` on release 1.1's passed every
item:

=========================================  ============================  ============================
own check                                  release 1.0                   release 1.1
=========================================  ============================  ============================
layout (outline, macros, pins, layers,     9 of 9; 32 chains of 750 to   9 of 9; 32 chains of 751 to
scan chains)                               751 flip-flops, 24,023 in     752 flip-flops, 24,037 in
                                           chains                        chains
SLVT share                                 14.9% of 79,917 cells         14.9% of 80,064 cells
power grid tracks, M6 and M7               14.8%, 24.4%                  14.8%, 24.4%
placed cells against the plan of 78,000    79,917 (1.025 times)          80,064 (1.026 times)
                                           within 74,150 to 82,389       within 74,150 to 82,389
dropped layers in the GDS                  no shape on M8, M9, V7, V8    no shape on M8, M9, V7, V8
insertion delay, SS and FF                 282.2 ps, 184.8 ps            282.2 ps, 184.8 ps
port registers from the mean, SS and FF    20.8 ps, 12.6 ps              20.8 ps, 12.6 ps
scan shift                                 32 chains flushed             32 chains flushed
four-state reset                           synthesized and placed        synthesized and final
                                           netlists                      netlists
final netlist equivalence                  EQUIVALENT against the RTL    EQUIVALENT against the
                                                                         patched synthesis
=========================================  ============================  ============================

Hand-off views
--------------

On the same build, ``make compare-releases`` passed 5 of 5 items (size, pins, and arcs at SS, TT and
FF changed only on ``hv0_data[13]`` and ``hv1_data[13]``), ``make compare-releases-fails`` failed release
1.0 against itself on the three arc items, and ``make check-views`` passed all 21 items on the views of
each release, with its damaged case failing on both (doc/integration.rst, section *Release 1.1*).

Not done
--------

* The release sign-off of release 1.1 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the
  release commit), which compares its figures with the 16 that this run recorded, has not run.
* ``make signoff-1.0`` was not run: release 1.0's configuration stands on run 11, and this build gave its
  final files byte for byte.
* The DRC deck ran on 114 of the die's 567 windows, as in run 11, and its 57,442 markers in the
  10 rules that stock blocks break too were not judged.
