Run 5: bump arrays placed over the core, pads over the SRAMs, scan enable repaired
==================================================================================

Commit 8791695, built to GDS with ``make gds`` (8 threads) from the synthesized netlist of the frozen RTL,
then signed off whole with ``signoff run signoff/iprs.toml -j 4 --record``. It takes the diagnosis of the
IR drop and the slew misses of runs 3 and 4 into the floorplan and the repair steps.

Before and after
----------------

====================================  ====================  ====================
figure                                run 4                 run 5
====================================  ====================  ====================
router violations                     0                     0
global-route overflow (adjusted)      90 tracks             159 tracks
hold delay cells                      14,083                13,623
instances after routing               91,884                90,963
utilization                           50.2%                 50.0%
setup WNS at SS, extracted (flow)     +30.0 ps              +13.2 ps
hold WNS at FF, extracted (flow)      +9.7 ps               +10.0 ps
insertion delay SS / FF (own check)   295.1 / 190.7 ps      290.7 / 181.9 ps
SRAM clock ahead at SS (flow)         46 to 51 ps           48 to 65 ps
SLVT share (own check)                12.5%                 5.7%
M6 / M7 track share of the grid       17.6% / 21.6%         21.1% / 28.2%
static IR drop, worst                 65 mV VSS, 35 mV VDD  17.6 mV VSS, 18.0 mV VDD
                                      (own analysis)        (sign-off)
max slew misses at SS (sign-off)      38 (run 4 layout)     0
====================================  ====================  ====================

The M6 and M7 shares are those of ``make check-grid``, which counts the track length under supply
shapes; the floorplan stage's own count of whole tracks gives 14.3% and 28.6%.

Diagnosis
---------

IR drop. The project's reproduction of the sign-off analysis (same power per instance from run 3's
sign-off power, same feed points, same layer resistances) gave 222 mV on run 3's layout, as sign-off
did, and 65 mV VSS and 35 mV VDD on run 4's. Its voltage maps showed the drop rising with the distance to
the nearest bump column of the rail, up to about 40 mV in the east strip and 65 mV at the west SRAMs: the
M6 straps, which must stay narrow, carry the current sideways. The SRAMs draw about 9 mW each in the
sign-off power analysis, against the 6 mW of the plan. Trials on run 4's routed layout, each with the grid
rebuilt and the same power, read:

=============================================================  ==========  ==========
grid and bumps                                                 VSS (mV)    VDD (mV)
=============================================================  ==========  ==========
run 4: M7 0.544 um, arrays from 50 um in                       64.8        39.8
arrays centred, pads inside the die                            50.3        48.7
M7 0.768 um and M6 at 4.32 um pitch, arrays as run 4            47.5        --
M7 0.768 um, M6 at 4.32 um, arrays centred                     36.8        34.9
as above, arrays reaching over the die edge                    22.8        22.2
as above, with a pad of each rail over each SRAM               16.0        16.9
M7 0.768 um, M6 as run 4, arrays over the edge, SRAM pads      17.0        16.3
M7 0.544 um, M6 at 4.32 um, arrays over the edge, SRAM pads    19.0        20.5
M7 and M6 as run 4, arrays over the edge, SRAM pads            20.9        21.2
=============================================================  ==========  ==========

The denser M6 gained 1 mV and would have taken M6 tracks from the east-west buses, so it was left out.

Slew. All 38 pins over the 320 ps limit in sign-off's timing of run 4's layout lay on the scan enable
tree. Under the functional case analysis the flow's timer gives that tree no slew at all, so no repair
saw it. With the case analysis lifted, the same layout showed the misses (up to 411 ps) and one
``repair_design`` removed them.

Changes
-------

* The bump arrays are placed with the VSS origin at (29.58, 9.48) um and the VDD origin 25 um further in
  both directions, so that every point of the core lies within about 28 um of a bump column of each rail.
  The VDD columns at the west and east edges reach over the die edge. Each SRAM has a VSS pad 11.7 um
  above its centre and a VDD pad 11.7 um below it, and the array bumps that would overlap them are left
  out: 28 VSS bumps with 68 feed points and 27 VDD bumps with 59.
* The M7 straps are 0.768 um wide in place of 0.544 um.
* Every repair step lifts the case analysis on ``scan_en`` for ``repair_design``, and the final stage
  reports the slew misses with it lifted (0).
* The placement density target is 0.56 in place of 0.62. With the wider M7 straps the global route
  overflowed by 295 tracks at 0.62, vertically in the window steering and horizontally at the ``pd_*``
  pins. At 0.56 it overflows by 159, with 3.8 ps more setup slack; 0.50 gave 172.

Sign-off on this layout
-----------------------

The whole sign-off ran on this layout in both modes at every corner (``-j 4``, 2 h 8 min) and ended in
**SIGNOFF FAIL**: 24 checks passed; drc failed on a real miss; electrical, ir and routing failed only
because their pending rows from runs 3 and 4 had nothing left to fail; rtl stayed open. The figures went
to runs/signoff.csv.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           pass in both modes at SS, TT and FF: setup +32.4 ps (func, SS), hold +27.0 ps at SS and
                +8.8 ps at FF; shift setup +4.563 ns
electrical      every slew and capacitance item passes, worst slew 276.5 ps against 320 ps at SS; the two
                pending slew rows failed as stale
ir              VDD 18.0 mV (2.57%), VSS 17.6 mV (2.52%) against 3%; the two pending rows failed as stale
drc             fail: 60 markers of M7.W.2, an M7 line at most 0.64 um wide, on the 0.768 um straps; the
                deck ran on 114 of 567 windows
routing         no open, short or rule violation; the pending rules row failed as stale
rtl             open: the elaboration (read_slang) was killed for memory again
power           155.0 mW on the workload at TT (SRAM power from Liberty only, an estimate)
bench           10 runs pass: 1126.5 Gb/s, 2200.2 Mpps, latency 11 cycles
coverage        lines 595 of 595, branches 177 of 177
mutants         28 of 30 all, 20 of 20 control; the survivors were not tried for equivalence, the
                prover cannot model the SRAM model's memory
others          pass: gatesim, equiv, structure, crossings, size, design, placement, macros, grid, lvs,
                parasitics, corners, clocks, sdc, constrained, exceptions, goals
==============  ==========================================================================================

Excerpt of the sign-off log (the lines that did not pass, and the verdict; long lines cut at 104
characters)::

    OPEN  rtl          0 of 1 items passed, 368 s
    FAIL  electrical   13 of 15 items passed, 2589 s
            fail pending/slew/func/SS: nothing fails under the pending row iprs:electrical:slew/func/SS: rem
            fail pending/slew/shift/SS: nothing fails under the pending row iprs:electrical:slew/shift/SS: r
    FAIL  ir           2 of 4 items passed, 3470 s
            fail pending/drop/VSS: nothing fails under the pending row iprs:ir:drop/VSS: remove the row
            fail pending/drop/VDD: nothing fails under the pending row iprs:ir:drop/VDD: remove the row
    FAIL  drc          3 of 4 items passed, 5375 s
            fail rule/M7.W.2: 60 of 'Max. horizontal width of M7 : 640nm' at (83.70, 132.63) in iprs, (80.46
    FAIL  routing      6 of 7 items passed, 7632 s
            fail pending/rules: nothing fails under the pending row iprs:routing:rules: remove the row
    SIGNOFF FAIL iprs (not signed off): 24 passed; failed: routing, ir, drc, electrical; open: rtl; not appl

The project's own checks on the final layout passed: utilization 46.1% at the floorplan and aspect 1.298,
macro band and pin sides, layers, 32 chains of 750 or 751 flip-flops, SLVT 5.7% of 84,839 cells, M6 21.1%
and M7 28.2% of the tracks, no shape on M8, M9, V7 or V8, insertion 290.7 ps at SS and 181.9 ps at FF with
the port registers within 21.3 ps of the mean, the scan shift through all 32 chains of the final netlist,
and the four-state reset check with 12 reset cycles on the synthesized and placed netlists.

What failed or went unchecked
-----------------------------

* The M7 straps broke the kit's width rule; run 6 narrows them to 0.64 um.
* The rtl check's elaboration needs more memory than the machine has: run alone afterwards
  (``--only rtl``), it was killed again at about 41 GB of 47 GB.
* The two surviving mutants are not proved equivalent. Both are argued to change no output:
  ``'geneve | gre'`` stuck at 1 in the tunnel decoder only changes the inner IPv4 and IPv6 flags of a VXLAN
  header, which the chain ignores whenever the inner Ethernet flag is set, and a truncated VXLAN sets
  neither; ``~end_below_0`` stuck at 1 only lets bytes past the first end into the window, where every
  header that reads them is truncated and its fields zero.
* Global-route overflow of 159 tracks against the adjusted capacity, half of it horizontal at the
  ``pd_*`` pins above the channel mouths, the rest in the window steering; the router finishes clean.
* 13,623 hold delay cells on paths between gated clock branches; 84,839 placed cells, 1.70 times the
  plan's 50,000.
