Run 7: packet data pins over their channels
===========================================

Commit 3225c34, built from a clean clone with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which
synthesizes, lays out the level to GDS, writes the hand-off views, runs the whole sign-off with ``-j 4``
and then the project's own checks. It moves the ``pd_*`` pins and lowers the placement density, and is
the first whole sign-off since run 6 brought the M7 straps within the width rule.

Before and after
----------------

====================================  ====================  ====================
figure                                run 6                 run 7
====================================  ====================  ====================
``pd_*`` pins                         0.182 um apart over   one a 48 nm track,
                                      the whole edge        30.6 to 148.3 um
placement density target              0.56                  0.52
global-route overflow (adjusted)      103 tracks            27 tracks
overflow in the north margin          68 tracks             4 tracks
router violations                     0                     0
instances after routing               92,327                91,054
hold delay cells in the netlist       14,346                14,056
design area (flow)                    27,622 um2            27,574 um2
setup WNS at SS, extracted (flow)     +24.6 ps              +53.2 ps
hold WNS at FF, extracted (flow)      +10.0 ps              +10.2 ps
insertion delay SS / FF (flow)        288.5 / 189.6 ps      285.7 / 188.5 ps
SRAM clock ahead at SS (flow)         50 to 56 ps           52 to 59 ps
SLVT share (flow)                     11.6%                 8.9%
====================================  ====================  ====================

Diagnosis
---------

Of run 6's 103 tracks of overflow, 68 lay in the top row of gcells, the 1.08 um die margin above the SRAM
band, at the mouths of the two channels (x near 56, 122 and 144 um). The ``pd_*`` nets leave their
output registers in the channels, and their pins were spread evenly over the whole north edge, so about
half of each channel's 560 nets had to run sideways past the macros. The margin offers about 49
horizontal tracks a gcell on M2, M4 and M6, the macros only M6, and the router packed the margin
beside the mouths:

.. code-block:: text

    violation type: Horizontal congestion
        comment: capacity:49 usage:56 congestion:7
        bbox = (144.2100, 267.9000) - (144.7800, 268.9200) on Layer -

With the pins left where the pin placer puts them, over the channel pairs and one a track as the plan's
pin count assumed, 4 tracks of overflow remain in the margin. A trial with a region adjustment of 0 on M2 to
M5 over the margin, meant to return the share that the layer adjustments keep for cell pins, raised the
overflow to 919 tracks; it was dropped, and the cause was not traced.

The rest lies in the window logic under the band, one track at a time, in gcells whose vertical
capacity falls to 3 or 4 tracks. Those gcells sit on the M7 straps, whose via stacks to the rails take
M3 and M5 tracks at every rail pair. Density 0.52 spreads that logic a little: 32 tracks at 0.56, 27 at
0.52, with setup slack after routing up from +39.5 to +53.2 ps. Routability-driven placement left the
placement unchanged at its default threshold, and gave 35 tracks at a threshold of 0.05.

A trial with the tree's skew bound at 20 ps in place of 40 (run 7's settings otherwise) gave 69.3 ps of
skew at SS against 75.5 ps, and 13,887 hold delay cells against 14,056, so the setting was left at 40.
Almost all hold cells (13,664) end on a flip-flop's D pin. In a sample of 211 of them, the launch and
capture registers hang on different clock gates in every case, 192 of them in the parse
chains, and their mean clock arrivals at FF differ by only 3.1 ps. The need comes from the timing derate
on the clock paths that the two branches do not share. On one such path the launch clock arrives at
157.6 ps (early) and the capture clock at 187.0 ps (late), and common-path pessimism removal returns only
6.6 ps, because the gated branches part near the root:

.. code-block:: text

    1.4  157.6 ^ g_slice[0].u_chain.outer_l2_5[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   36.7  194.3 v g_slice[0].u_chain.outer_l2_5[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   27.2  221.5 v hold19990/Y (HB2xp67_ASAP7_75t_R)
    2.5  187.0 ^ g_slice[0].u_chain.outer_l2_6_n[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -6.6  188.4   clock reconvergence pessimism

Without the delay cell, the direct QN-to-D connection would miss hold by 0.5 ps, before the repair's
5 ps margin. A tree in which the gates of neighbouring stages share more of their path would need fewer
of these cells; that was not tried.

Changes
-------

* ``pd_*`` pins stay where the pin placer puts them, with one M5 track between pin centres; only the
  ``agg_*`` and ``hv*`` pins are spread over their stretches.
* Placement density target 0.52.
* ``make views`` writes the LEF abstract and the Liberty views at SS, TT and FF, each corner in a session
  of its own and without the port drivers; ``make signoff`` builds them.

Sign-off on this layout
-----------------------

The whole sign-off ran on this layout in both modes at every corner (``-j 4``, 3 h 5 min) and ended in
**SIGNOFF OPEN**: 28 checks passed, nothing failed, and rtl stayed open on its pending row. The run was
made with ``--record``, so runs/signoff.csv now holds its figures.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           pass in both modes at SS, TT and FF: setup +67.6 ps (func, SS), hold +28.4 ps at SS and
                +9.3 ps at FF; shift setup +4.527 ns
electrical      pass: no slew or capacitance miss in either mode; worst slew 284.1 ps against 320 ps
ir              pass: VDD 18.6 mV (2.66%), VSS 18.1 mV (2.58%) against 3%, fed at 139 and 164 points
drc             pass: no judged marker on the 114 windows that the deck drew of 567; the GDS holds every
                wire, via and cell of the database
routing         pass: no open, short or rule violation, no net above M7
power           156.1 mW on the workload at TT (SRAM power from Liberty only, an estimate)
bench           10 runs pass: 1126.5 Gb/s, 2200.2 Mpps, latency 11 cycles
coverage        lines 595 of 595, branches 177 of 177
mutants         28 of 30 all, 20 of 20 control; the same two survivors as run 5
rtl             open (pending, ``tool:``): the reader had not finished after 45 minutes, the time-out
others          pass: gatesim (20 of 20), equiv, structure, crossings, size, design, placement, macros,
                grid, lvs, parasitics, corners, clocks, sdc, constrained, exceptions, goals, lock, rebuilt
==============  ==========================================================================================

Excerpt of the sign-off log (the checks and the verdict; long lines cut at 104 characters)::

    OPEN  rtl          0 of 1 items passed, 2837 s
            error run: read_slang: yosys had not finished after 45 minutes (patience = 3 triples every time-
    PASS  electrical   13 of 13 items passed, 5439 s
    PASS  slack        36 of 36 items passed, 5445 s
    PASS  ir           2 of 2 items passed, 5802 s
    PASS  gatesim      20 of 20 items passed, 6151 s
    PASS  mutants      2 of 2 items passed, 8505 s
    PASS  drc          3 of 3 items passed, 8528 s
    PASS  routing      6 of 6 items passed, 11073 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN iprs (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, fault

The project's own checks that ``make signoff`` runs after the command passed: utilization 46.1% at the
floorplan and aspect 1.298, macro band, pin sides and no pin overlap, layers, 32 chains of 750 or 751
flip-flops, SLVT 9.5% of 84,930 cells, M6 17.7% and M7 24.4% of the tracks, no shape on M8, M9, V7 or V8,
84,930 placed cells (1.70 times the plan), insertion 290.7 ps at SS and 191.1 ps at FF with the port
registers within 10.6 ps of the mean, the scan shift through all 32 chains of the final netlist, the
four-state reset check on the synthesized and placed netlists, and ``make equivalence-final``: the final
netlist is equivalent to the RTL (exit 0, ``scan_en`` held at 0).

What failed or went unchecked
-----------------------------

* rtl: the sign-off reader elaborates the RTL to gates without optimisation and needs more memory than
  the machine has. Run alone on run 6's layout with sign-off 1.6d, it was killed after 978 s at about
  40 GB; in this run, beside the other checks, the machine ran short of memory and the reader reached its
  time-out. Its fallback reader cannot parse SystemVerilog. ``make equivalence-final`` stands in.
* The two surviving mutants are still not proved equivalent. Run alone, the mutant check reports that
  its prover cannot model the delay line's marker array (``u_delay_line.marker_n``), which synthesis
  reads as a memory with a write port on each gated clock; in this run its prover was killed for memory.
  The reasoning that neither changes an output is in runs/r05-power-feed.rst.
* Global-route overflow of 27 tracks against the adjusted capacity, at the M7 strap via columns in the
  window logic; the router finishes clean.
* 84,930 placed cells, 1.70 times the plan's 50,000, of which about 14,000 are hold delay cells, nearly
  all on direct connections between registers on different clock gates, whose clock paths share little
  before the derate applies (see Diagnosis).
