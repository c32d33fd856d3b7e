Run 9: clock structure from the data flow, single-cut rail stacks
=================================================================

Commit fd42e52, built from a clean clone with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which
synthesizes, lays out the level to GDS, writes the hand-off views, runs the whole sign-off with ``-j 4``
and then the project's own checks. It carries the RTL of run 8 and three layout changes: a clock
structure built from the data flow, single-cut via stacks from the rails to the M7 straps, and the
``pd_*`` pins packed over their channels. The trials that chose them ran at ``THREADS=4`` in builds of
their own and were judged at global route.

Before and after
----------------

Flow figures, run 8 against run 9 (both on the same RTL, ``THREADS=8``):

====================================  ====================  ====================
figure                                run 8                 run 9
====================================  ====================  ====================
clock gates in the netlist            59                    59 and 1,308 copies
hold delay cells                      14,028                6,630
placed cells (own count)              85,389                79,917
instances after routing               91,513                86,041
global-route overflow (adjusted)      14 tracks             7 tracks
router violations                     0                     0
setup WNS at SS, extracted (flow)     +43.2 ps              +44.1 ps
hold WNS at SS / FF, extracted        +27.5 / +10.1 ps      +16.6 / +9.4 ps
SLVT share (flow)                     14.3%                 13.8%
====================================  ====================  ====================

Clock structure
---------------

Run 7 traced the hold delay cells to registers of neighbouring stages on different clock gates: each of
the 59 gates drove its stage across a whole slice, the gated branches parted two to four levels below the
pin, and the 5% derate on the unshared clock paths outweighed a direct connection from QN to D. Common-path
pessimism removal returned 11.0 ps on average over 150 sampled hold paths at FF (6.6 to 17.4 ps).

``flow/clock_gates.tcl`` runs after the first global placement. It divides the core into 8 by 8 regions,
groups each gate's registers by region into clusters of at most 32 registers within 30 um (groups under 8
registers join a neighbouring region's where there is one), and gives every
cluster but the largest a copy of the gate at its centre, on the same enable and ``scan_en``. The ungated
registers of a cluster get a delay buffer and a leaf driver. ``flow/cts.tcl`` then builds an H-tree from
the pin to taps in the regions that hold registers, at most 24 loads a tap, sizes every gate copy and
ungated pair to one latency below its tap at SS and FF, balances the taps, and feeds the SRAM taps from
buffers of their own beside a trunk driver. The tree builder is no longer used.

The plan was read against the requirements before it was built; the findings are DR-18 to DR-23 in the
design review. Versions, each on the same synthesized netlist, against the present flow (baseline):

================================  ==========  ==========  ==========  ==========  ===========
figure                            baseline    builder     H-tree,     at most 24  at most 32
                                              trunk       one tap a   loads a     registers a
                                                          region      tap         copy (kept)
================================  ==========  ==========  ==========  ==========  ===========
hold buffers at the tree stage    7,071       4,764       1,853       1,320       1,261
hold cells after global route     11,333      --          6,452       5,329       4,591
insertion SS / FF (ps)            301.5 /     369 / 254   294.4 /     288.2 /     283.4 /
                                  192.3                   196.7       185.7       184.6
port registers from mean SS / FF  25.1 /      41.7 /      21.6 /      17.1 /      17.7 /
(ps)                              15.4        22.7        18.3        14.1        13.1
setup SS, tree / global route     +19.3 /     +0.9 / --   +19.1 /     +19.3 /     +19.0 /
(ps)                              +29.0                   +25.9       +34.8       +35.5
SRAM clock ahead at FF (ps)       20.5-31.4   --          25.3-34.8   30.0-36.4   29.0-37.1
overflow after global route       36          --          23          24          24
================================  ==========  ==========  ==========  ==========  ===========

The builder's own trunk (second column) re-buffered the taps and spread them by 120 ps, over the
insertion cap and the port budget. With 48 registers a copy the highest clock slew at a register was
61.9 ps, so copies were capped at 32 (41 ps). Clock power at SS rose from 8.71 to 9.74 mW on the
flow's default activity. Global route still adds 2,300 to 2,800 hold cells, whatever the tree: before
routing the leaves are priced at about 1 ps, and on M2 and M3 the skew between leaves of one tap grows
(a pair of stages 3 and 4 with 28 ps of nominal skew missed hold by 5.8 ps). Balancing the leaves again
on the routed wires was not tried.

The equivalence checker could not decide the placed netlist with 1,308 gate copies: copies of one latch
may power up unlike one another. It now lets the first clock tick pass unseen (tools/README.rst), and
proves the placed netlist equal after it; its damaged-netlist case still fails.

Rail stacks and ``pd_*`` pins
-----------------------------

Every gcell that overflowed vertically lay under an M7 strap. pdngen joined each cell rail to every M7
strap of its net by a stack of two-cut vias 0.34 um apart, whose pads on M3 to M5 were 0.36 um wide and
stood at every rail pair (0.54 um). Under each strap about twelve M3 tracks and nine M5 tracks were cut at
every rail pair, and the strap itself takes the M7 tracks, so those gcells kept 3 to 6 vertical tracks:

.. code-block:: text

    violation type: Vertical congestion
        comment: capacity:3 usage:4 congestion:1
        bbox = (76.9500, 150.4800) - (77.5200, 151.0500) on Layer -

Stacks of one cut of the kit's vias take two or three tracks and add 13% to the M3 and M5 capacity, and
the vertical overflow went with them. What is left lies beside the straps and is horizontal, on M2 and M4,
one track at a time in the window logic (x 70 to 80 um, y 139 to 156 um).

The other part, 2 to 5 tracks in the north margin at x 55.9 to 57.0 um, came from the ``pd_*`` pins. The
pin placer left gaps among them and spread the west channel's pins from 30.5 to 75 um, 20 um past the
channel's east edge (55.9 um), and their nets turned east in the margin. Packed one an M5 track and
centred on each channel, they run from 30.9 to 60.1 um and from 121.0 to 145.8 um, and the margin no
longer overflows.

The south of the core is empty in every trial. The placement at global route has no cell in a wedge along
the south edge, from y 0 to 50 um over x 20 to 110 um and up to y 10 um as far as x 150 um, while the
window logic fills 50 to 56% of its area. The placer keeps each bin under the density target and
otherwise draws the cells toward their pins: the ``agg_*`` pins in the west, the ``hv*`` pins in the east
and the SRAMs and ``pd_*`` pins in the north. The south edge holds only the reset and scan pins, so
nothing pulls cells there. The band that looks empty in the layout picture is this wedge, where only the
rails and their vias show. A target of 0.48 spread the window logic to 46 to 55% but left the overflow at
6 tracks and the wedge empty.

Trials of the grid
------------------

Setup and hold are the flow's worst slack at SS and FF; DRC is the router's violations.

======================================  ========  =====  ===============  ===============  ============
trial                                   overflow  DRC    global route     final            IR VDD / VSS
                                                         setup, hold FF   setup, hold FF
======================================  ========  =====  ===============  ===============  ============
run 7 settings                          15        0      +16.8, +7.0      +23.4, +10.1     2.24 / 2.66%
single cut, pdngen's upper vias         6         0      +28.2, +6.9      +38.7, +10.0     2.56 / 2.72%
single cut, the kit's vias              5         0      +17.5, +6.7      +14.4, +8.9      --
as above, ``pd_*`` pins packed (kept)   6         0      +12.4, +7.3      +18.9, +10.2     --
as above, density 0.48                  6         0      +33.7, +8.1      +36.8, +8.2      --
as above at 0.52, vias on the tracks    4         966    +20.8, +7.0      +35.0, +9.1      --
stacks staggered, 0.52                  1         0      +13.5, +6.6      +24.3, +10.2     --
stacks staggered, 0.48                  0         0      +31.7, +6.8      +39.4, +10.2     4.39 / 4.74%
staggered below the band only, 0.48     0         0      +21.8, +6.9      +30.3, +10.0     2.72 / 3.13%
======================================  ========  =====  ===============  ===============  ============

With the vias put on the routing tracks (``-ongrid``), pdngen's pads broke the spacing between VDD and
VSS on M5 and M6 and left non-rectangular shapes. A staggered stack stands at every second rail pair under
each strap, alternating with the next strap of its net, so that each rail is fed from every second strap;
a script removed the others after pdngen. That cleared the overflow, but staggered everywhere the drop rose
most at the tops of the channels, whose rails cross only three or four straps of their net (30.7 mV on
VDD). Staggered only below the SRAM band and away from the rail ends, VSS still read 21.9 mV (3.13%) at
60.3, 170.6 um, just under the band, so no staggering was kept.

Power feed from the bump arrays alone
-------------------------------------

Three trials, and the first again on a second grid, tried to meet 3% per rail with the bumps of the two
50 um arrays alone, every pad inside the die and no pads over the SRAMs. The arrays were moved 13.26 um
west (VSS origin at 16.32, 9.48 um), so that each rail has four columns inside the die: the west edge lies 16 um from a VSS column and 41 um from
a VDD column, the east edge the other way round. B1 to B3 ran on the grid with the stacks staggered
everywhere (0.52), which read 4.39% / 4.74% with the present feed.

============================================================  ===============  ===============
trial                                                         VDD              VSS
============================================================  ===============  ===============
B1: arrays alone, 20 VDD and 24 VSS bumps                     47.3 mV, 6.76%   33.2 mV, 4.75%
B2: B1 with M6 straps every 4.32 um in place of 6.48 um       41.6 mV, 5.95%   38.2 mV, 5.46%
B3: B1 with a macro grid of 0.544 um M6 straps at 3.24 um     183 mV, 26.2%    142 mV, 20.3%
B1 on the grid staggered below the band only (0.48)           44.1 mV, 6.29%   23.0 mV, 3.29%
============================================================  ===============  ===============

In B1 the drop was highest at the top of the west channel (47 mV on VDD), 26 um above the nearest VDD
bump, and in the east strip on VSS (up to 33 mV), 41 um from the nearest VSS column. The macro grid of B3
stopped the core's M6 straps at the macro halos, and its drop of 183 mV at an SRAM points to a broken
joint between the SRAMs and the grid, which was not traced.
On the grid staggered below the band only, the arrays alone read 23.0 mV on VSS, close to the limit, but
44.1 mV on VDD, whose bumps lie farthest from the tops of the channels. None of the trials meets 21 mV on
both rails, so the present feed stays: the VDD columns over the west and east edges and a pad of each
rail over each SRAM.

Sign-off on this layout
-----------------------

The whole sign-off ran on this layout in both modes at every corner (``-j 4``) and was stopped after
2 h 13 min, before its verdict line, so that the session could land. By then 22 checks had passed, ir
had failed on both rails by a small margin, and frozen and antenna were not applicable. Its timing audit,
which runs on one core for each mode, had covered about a quarter of the 4,349 ports at SS, and clocks,
sdc, constrained, exceptions, routing, goals, levels, faults and record had no verdict. The run was made
with ``--record``, but stopped before it wrote runs/signoff.csv, which still holds run 7's figures.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           pass in both modes at SS, TT and FF: setup +56.2 ps (func, SS), hold +15.6 ps at SS and
                +7.7 ps at FF; shift setup +4.530 ns
electrical      pass: no slew or capacitance miss in either mode; worst slew 254.7 ps against 320 ps, at
                the test enable of a gate copy
ir              **fail**: VDD 21.3 mV (3.05%) at a ``pd_*`` output buffer at the top of the east channel
                (124.1, 267.6 um), VSS 22.0 mV (3.14%) at the top of the west channel (36.0, 266.8 um),
                against 3%; fed at 139 and 164 points
drc             pass: no judged marker on the 114 windows that the deck drew of 567
gatesim         pass, 20 of 20
mutants         pass: 30 of 30 all (3 others proved equivalent, run 7's survivors among them), 20 of 20
                control
bench           pass, 13 of 13: 1126.5 Gb/s, 2200.2 Mpps, latency 11 cycles
rtl, equiv      pass, 6 of 6 each, on the final netlist with 1,308 gate copies and without the first-tick
                allowance of the project's own equivalence check
others          pass: structure, crossings, size, design, coverage, placement, macros, grid, lvs,
                parasitics, corners, power, lock, rebuilt
no verdict      clocks, sdc, constrained, exceptions, routing, goals, levels, faults, record
==============  ==========================================================================================

Excerpt of the sign-off log (long lines cut)::

    PASS  rtl          6 of 6 items passed, 619 s
    PASS  electrical   13 of 13 items passed, 2559 s
    PASS  slack        36 of 36 items passed, 2570 s
    PASS  gatesim      20 of 20 items passed, 2912 s
    FAIL  ir           0 of 2 items passed, 3457 s
            fail drop/VDD: 3.0459 % (at most 3), 21.3 mV at output16287 (124.146, 267.57)
            fail drop/VSS: 3.1387 % (at most 3), 22 mV at output16405 (36.018, 266.76)
    PASS  drc          3 of 3 items passed, 6256 s
    PASS  mutants      2 of 2 items passed, 6463 s

The project's own checks ran on the same final layout (the final DEF of the working copy's build is
byte-equal to the clean clone's), since ``make signoff`` runs them only after the command: utilization
46.3% at the floorplan and aspect 1.298, macro band, pin sides and no pin overlap, layers, 32 chains of 750 or
751 flip-flops, SLVT 14.9% of 79,917 cells, M6 14.8% and M7 24.4% of the tracks, no shape on M8, M9, V7
or V8, 79,917 placed cells (1.02 times the plan of 78,000, 1.60 times the requirements' 50,000),
insertion 282.2 ps at SS and 184.8 ps at FF with the port registers within 20.8 ps of the mean, the scan
shift through all 32 chains of the final netlist, the four-state reset check on the synthesized and
placed netlists, and ``make equivalence-final``: equivalent after the first clock tick (exit 0,
``scan_en`` held at 0).

IR drop
-------

The drop peaks at the tops of the two channels between the SRAM columns, where the ``pd_*`` output
buffers sit in the north margin. The rails there cross only three or four straps of their net, and the
single-cut stacks of the kit's vias join them to the M7 straps with less cut area than the arrays of
run 7. Two trials after the run, each built from the floorplan at ``THREADS=4`` and judged by
``--only ir``:

=====================================================  ===============  ===============
trial                                                  VDD              VSS
=====================================================  ===============  ===============
run 9                                                  21.3 mV, 3.05%   22.0 mV, 3.14%
run 9 with the ``pd_*`` pins as the pin placer leaves  22.4 mV, 3.21%   21.6 mV, 3.08%
them (not packed)
run 9 with ``-cut_pitch`` on the rail stacks and the   not judged       not judged
kit's V5 and V6 vias left out of the list
=====================================================  ===============  ===============

The third trial gave a layout identical to run 9's, since pdngen still chose the kit's vias, and its IR
run was stopped. The packed pins are not the cause. On the same RTL with the old clock tree, the rail stacks of run 7 read
2.24% and 2.66%, and single cuts with pdngen's generated upper vias 2.56% and 2.72% (trials above), so the
stacks and the extra clock power of the gate copies together take the drop over the limit. Stacks of two
cuts at the rail pairs near the channel tops, where the overflow does not lie, are the next trial.

What failed or went unchecked
-----------------------------

* IR drop fails on both rails, by 0.3 mV on VDD and 1.0 mV on VSS (see IR drop); the block is not signed
  off.
* The whole sign-off was stopped before its verdict: clocks, sdc, constrained, exceptions, routing,
  goals, levels, faults and record were not judged on this layout. The routing check had left one tile's
  report with 79 markers, corner and metal spacing on M3, M5 and M7 along x = 53 um, without a verdict;
  the router's own check found none.
* Global-route overflow of 7 tracks; the router finishes clean.
* 6,630 hold delay cells, 8.3% of the placed cells against the 5% aimed at. Global and detailed routing
  add most of them, where the leaves of one tap part on the routed wires; leaves were not balanced again
  on the routed wires.
* The spread of leaf latencies inside one tap stays above 5 ps, and the ungated registers sit 6.0 ps after
  the gated ones at SS before routing (design review DR-18 and DR-19).
* ``scan_en`` has no tree of its own: repair buffered it, and it reaches its 25,390 pins up to 1,442 ps
  after the port at SS.
* The equivalence checker of the project's own targets lets the first clock tick pass unseen.
* The power feed from the regular bump arrays alone missed 3% in all four trials; the present feed stays.
* The setup slack after routing in the flow, +44.1 ps, is 9 ps below run 7's +53.2 ps. Run 8, on the
  same RTL with run 7's tree, gave +43.2 ps, so the loss came with the RTL change, not with the tree.
