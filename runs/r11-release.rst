Run 11: release 1.0
===================

Commit e4871cf, release 1.0, built from a clean clone with ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release``. The release runs every check of the sign-off, allows no pending row of the
sign-off's own checks, and compares its main figures with runs/signoff.csv, which run 10 recorded. The
whole ``make signoff`` took 3 h 4 min: the flow to GDS and the views 19 min, the sign-off command
2 h 36 min, and the project's own checks 9 min.

Since run 10 the repository changed in documents and run records, in runs/signoff.csv (run 10's figures),
in signoff/pending (a project row for ``scan_en``, which the sign-off does not judge) and in one
expression of flow/floorplan.tcl, which writes the same bump map and database. The build gave the same
final DEF, database, netlist and SPEF as run 10, byte for byte. The merged GDS has the same size and
differs only in the date stamps of its library and structure headers (241 records).

Verdict
-------

.. code-block:: text

    signoff run signoff/iprs.toml -j 8 --release
    signoff 1.6d: iprs (block, asap7); logs in /var/cache/iprs-release-build/signoff/iprs
    ...
    PASS  ir           2 of 2 items passed, 3352 s
    PASS  exceptions   3 of 3 items passed, 8610 s
    PASS  clocks       10 of 10 items passed, 8619 s
    PASS  constrained  19 of 19 items passed, 8619 s
    PASS  sdc          20 of 20 items passed, 8628 s
    PASS  routing      6 of 6 items passed, 9376 s
    ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    ...
    SIGNOFF PASS iprs: 30 passed; not applicable: frozen, antenna, levels, faults

Thirty checks passed. Against run 10, ``record`` now has a verdict: each of its 18 figures equals the
recorded one (limit: within 2%). frozen (nothing frozen), antenna (no antenna rules in the kit), levels
(no hardened block) and faults (no project fault listed) do not apply. The report marks the run as a
release and lists no check as not run. The timing audit, on one core a mode, again set the run's
length: exceptions, clocks, constrained and sdc ended 2 h 24 min after the start, against 2 h 9 min in
run 10.

Excerpts of the report
----------------------

.. code-block:: text

    slack        setup/func/SS   0.056238 ns (at least 0), g_slice[0].u_chain.l4_shift_4[9]$_DFF_P_/QN
                                 to g_slice[0].u_chain.tunnel_window_5[48]$_DFF_P_/D
    slack        hold/func/FF    0.007709 ns (at least 0), agg_data[858]
                                 to u_ingress.g_input_lane[3].lane_data[90]$_DFF_P_/D
    slack        setup/shift/SS  4.5302 ns (at least 0), agg_eop[2] to u_ingress.end_first_0[11]$_DFF_P_/D
    clocks       port_skew/func/SS/core_clk  0.020011 ns (at most 0.04545); 0 of 4364 port registers over
    clocks       slew/func/TT    39.06 ps (at most 60); 0 of 24023 pins over
    electrical   slew/func/SS    0 pins over; worst u_egress.g_data_lane[0].u_gate.u_cell_r1_7_2/SE
                                 0.2547 ns (at most 0.32)
    ir           drop/VDD        2.477 % (at most 3), 17.3 mV at output16287 (124.146, 267.57)
    ir           drop/VSS        2.2504 % (at most 3), 15.8 mV at clock_tap_7_4_0 (195.426, 140.4)
    mutants      all             100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    mutants      control         100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    goals        die_area_um2    55836 (at most 55836)

Figures
-------

=================================  ====================================================================
figure                             run 11 (release)
=================================  ====================================================================
setup, func at SS                  +56.2 ps
hold, SS / FF                      +15.6 / +7.7 ps
shift mode, setup at SS            +4.530 ns
port registers from the mean       20.0 ps SS, 19.9 ps FF (limit 45.5 ps)
clock slew at the registers        39.1 ps at TT (limit 60 ps)
signal slew                        254.7 ps (limit 320 ps), 0 pins over
static IR drop                     VDD 2.48%, VSS 2.25%
power, TT on the bench workload    154.0 mW
bench                              1126.5 Gb/s, 2200.2 Mpps, latency 11 cycles
coverage, mutants                  100% lines and branches; 30 of 30 and 20 of 20
DRC                                0 judged markers on 114 of 567 windows
die area                           55,836 um2 (goal at most 55,836)
=================================  ====================================================================

The project's own checks, which ``make signoff`` runs after the command, passed on the same layout:
the layout checks (9 of 9), the SLVT share (14.9% of 79,917 cells), the grid tracks (M6 14.8%, M7
24.4%), the dropped layers of the GDS (no shape on M8, M9, V7 or V8), the instance count (79,917 placed
cells), the insertion delay (282.2 ps at SS and 184.8 ps at FF, port registers within 20.8 and 12.6 ps
of the register mean), the scan shift through all 32 chains, the four-state reset on the synthesized
and placed netlists, and the equivalence of the final netlist with the RTL (EQUIVALENT). The flow's
global route reported an overflow of 7 tracks, and ``make count-breakdown`` on the release build counted
6,630 hold delay cells (8.3% of the placed cells).

Not covered by this run, and open: the overflow of 7 tracks, the 8.3% of hold delay cells against the
5% aim, the placed cell count of 1.60 times the requirements' figure, and the ``scan_en`` distribution
without a tree of its own (1,442 ps at SS). Each is a project row in signoff/pending and an item of the
README.
