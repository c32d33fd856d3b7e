Run 10: bumps at the channel tops, whole sign-off
=================================================

Commit 682fb0e, built from a clean clone with ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. The layout is that of run 9: the change lies in the bump map alone, the
floorplan stage wrote the same database, and the final DEF is byte for byte the one of run 9.

Cause
-----

Run 9's sign-off failed ir on both rails, each peak at the top of one of the two channels between the
SRAM columns:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 3457 s
            fail drop/VDD: 3.0459 % (at most 3), 21.3 mV at output16287 (124.146, 267.57)
            fail drop/VSS: 3.1387 % (at most 3), 22 mV at output16405 (36.018, 266.76)

The tops of the channels hold the ``pd_*`` output drivers and, beside them, the taps that clock the
SRAMs. Each macro has a VSS pad 11.7 um above its centre and a VDD pad 11.7 um below it, and the array
bumps whose pads would overlap those are left out. In the top row of macros that removed the VSS array's
top bump over the west channel (29.58, 259.48 um) and the VDD array's top bumps near both channels. The
nearest pads of those rails then began 19 um to either side of each channel's centre line, and for VDD
they ended 27 um below the peak. The east channel kept its VSS array bump (129.58, 259.48 um), and its
VSS peak read 7.5 mV against 22.0 mV in the west channel, which has the same cells and no bump.

Fix
---

Each channel takes the top bump of each array, moved onto the channel's centre line: a VSS pad at
y = 259.48 um and a VDD pad at y = 234.48 um, at x = 45.45 um and 133.53 um. Array bumps that these
would overlap are left out (the east channel's VSS bump moves 3.95 um east). The grid, the straps and
the pad size stay as they were. The VDD feed points go from 139 to 145 and the VSS ones from 164 to 173.

==================================  ==================  ==================
static drop (sign-off ``ir``)       run 9               run 10
==================================  ==================  ==================
VDD, worst                          21.3 mV (3.05%)     17.3 mV (2.48%)
VSS, worst                          22.0 mV (3.14%)     15.8 mV (2.25%)
VDD, top of west / east channel     15.9 / 21.3 mV      15.0 / 17.3 mV
VSS, top of west / east channel     22.0 / 7.5 mV       10.3 / 5.3 mV
==================================  ==================  ==================

The channel figures are the worst cell terminals above y = 255 um in the channels, read from the
sign-off's voltage files. The VDD peak stays at the east channel's top, now with 3.7 mV to spare, since
the new pad's centre lies 33 um below it, on the VDD array's row. The VSS peak moved to a clock
tap in the east logic (195.4, 140.4 um). The same figures came first from ``signoff run --only ir`` on
run 9's layout in the main build.

Whole sign-off
--------------

The sign-off of commit 682fb0e ran every check with ``-j 8`` in 2 h 22 min, and the whole ``make signoff``
from the clean clone took 2 h 49 min. The sign-off ended:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 2815 s
    PASS  exceptions   3 of 3 items passed, 7734 s
    PASS  clocks       10 of 10 items passed, 7743 s
    PASS  constrained  19 of 19 items passed, 7744 s
    PASS  sdc          20 of 20 items passed, 7751 s
    PASS  routing      6 of 6 items passed, 8524 s
    SIGNOFF PASS iprs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The nine checks that run 9 left unjudged (clocks, sdc, constrained, exceptions, routing, goals, levels,
faults and record) have a verdict here: six passed, and levels, faults and record do not apply (no
hardened block, no project fault listed, and a run with ``--record`` writes the figures instead of
comparing them). The routing check found no open, short or rule violation on the whole die. Its timing
audit ran for 1 h 45 min on one core a mode and set the run's length. Run 9, at ``-j 4``, was stopped
after 2 h 13 min while this audit was still running.

=================================  ====================================================================
figure                             run 10 (sign-off)
=================================  ====================================================================
setup, func at SS                  +56.2 ps
hold, SS / FF                      +15.6 / +7.7 ps
shift mode, setup at SS            +4.530 ns
port registers from the mean       20.0 ps SS, 19.9 ps FF (limit 45.5 ps)
clock slew at the registers        39.1 ps at TT (limit 60 ps)
signal slew                        254.7 ps (limit 320 ps), 0 pins over
static IR drop                     VDD 2.48%, VSS 2.25%
power, TT on the bench workload    154.0 mW
coverage, mutants                  100% lines and branches; 30 of 30 and 20 of 20
DRC                                0 judged markers on 114 of 567 windows
die area                           55,836 um2 (goal at most 55,836)
=================================  ====================================================================

runs/signoff.csv now holds these figures. Against run 7's record, setup slack moved from +67.6 to
+56.2 ps, hold at FF from +9.3 to +7.7 ps, power from 156.1 to 154.0 mW, the synthesized cells from
57,296 to 58,790 (the RTL change of run 8), and the timed endpoints from 106,782 to 109,398 (the gate
copies' enables).

The project's own checks that ``make signoff`` runs after the command passed on the same layout: the
layout checks (9 of 9), the SLVT share (14.9%), the grid tracks (M6 14.8%, M7 24.4%), the dropped
layers of the GDS, the instance count, the insertion delay (282.2 ps at SS, 184.8 ps at FF), the scan
shift through all 32 chains, the four-state reset on the synthesized and placed netlists, and the
equivalence of the final netlist with the RTL.

Not covered by this run: the overflow of 7 tracks and the 8.3% of hold delay cells stay open (see the
README), and ``scan_en`` still has no tree of its own.
