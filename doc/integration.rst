Paulownia-IPRS integration notes
================================

Paulownia-IPRS is handed to the chip as one hard block, ``iprs``, laid out on the seven-metal ASAP7 stack.
One instance serves one port group, and the chip holds sixteen. These notes give what the chip team
receives and what the block expects at its boundary. The function and the ports are specified in
*Paulownia-IPRS specification* and *Paulownia-IPRS interface*.

Figures come from run 9 (commit fd42e52), built from a clean clone, from the flow's reports, from the
project's checks on its final layout and from its hand-off views read back (runs/handoff-views.rst).
Run 10 (commit 682fb0e) changed only the bump map, and its clean build gave the same final DEF byte for
byte, as did release 1.0 (run 11, commit e4871cf). Figures that only the sign-off command
gives come from the release sign-off of run 11, which ended in SIGNOFF PASS, except where a row names
another run, and each table names the run and the source of every row. Release 1.1 (section *Release
1.1*) keeps release 1.0's layout and adds the TTL expired flag; its figures come from run 14 (commit
5e1a013), the recorded whole sign-off of its ECO, and the rest hold for both releases except where this
section says otherwise.

Release 1.1
-----------

Release 1.1 is release 1.0 with bit 13 of ``hv0_data`` and ``hv1_data`` set to the TTL expired flag
(*Paulownia-IPRS specification*, section *Header vector*). It was made as an ECO on release 1.0's routed
database, which keeps every cell of release 1.0 in its place. For the chip the change is the flag's
function and the timing arcs of the two flag pins. The abstract's outline and pins, the pin order, the
supply pins and every other port's timing are those of release 1.0.

``make compare-releases`` builds both releases' hand-off views and compares them as the chip reads them.
On the build of run 14 it gave:

.. code-block:: text

    PASS size         207.63 x 268.92 um, then 207.63 x 268.92 um
    PASS pins         4371 and 4371 pins, 0 only in one, 0 with other shapes
    PASS arcs/ss      4369 pins, 0 only in one, arcs changed on hv0_data[13], hv1_data[13]
    PASS arcs/tt      4369 pins, 0 only in one, arcs changed on hv0_data[13], hv1_data[13]
    PASS arcs/ff      4369 pins, 0 only in one, arcs changed on hv0_data[13], hv1_data[13]

The abstract, ``iprs.lef``, and both SDC files of release 1.1 are byte for byte those of release 1.0, so
the chip's floorplan, pin access and constraints need no change.

``make compare-releases-fails`` compares release 1.0's views with themselves, and fails because the flag
pins keep their arcs (3 of 5 items fail). Of the other hand-off files, release 1.0's netlist, SPEF,
abstract, Liberty views, supply netlist and SDC files from run 12 were byte for byte those of run 11, and
its GDS differed in the date stamps of its headers; run 14's release 1.0 netlist and SPEF again equal run
11's. On the build of run 14, ``make check-views`` passed all 21 items on release 1.1's views, with 3,187
clock-to-output arcs in place of 3,185 and the same largest gaps as on release 1.0 (section *Views as
read back*), and again all 21 on release 1.0's.

The release 1.0 view of each flag pin is a constant output with no arc. The release 1.1 view gives it a
clock-to-output arc from ``clk`` like every other ``hv*_data`` bit, launched by a port register on the
leaf of the ``hv*`` vector clock gate copy beside it. The flag pins' timing is within the ``hv*`` budgets
of release 1.0 (the sign-off's port checks of run 14). The ECO adds 149 cells to the block's
80,000. The sign-off's power estimate on the bench workload at TT is 154.0 mW for both releases (153.98
and 154.04 mW in runs 11 and 14).

Hand-off
--------

``make handoff`` builds the level from a clean checkout and the installed kit, and gathers every view of
release 1.1 in ``build/iprs_ttl/handoff/`` (``make handoff HANDOFF_FROM=build/iprs`` gives release 1.0's in
``build/iprs/handoff/``). ``MANIFEST`` in that folder holds the SHA-256 sum of each file. Nothing in the
folder is committed.

=================  ==================================================================  ==================
file               content                                                             written by
=================  ==================================================================  ==================
``iprs.gds``       the routed block with the kit's cells merged, on M1 to M7 only,     ``make gds``
                   checked for shapes on M8, M9, V7 and V8 before it is copied. The
                   kit has no layout for ``fakeram7_64x256``, so its eight cells are
                   empty: the four of ``g_bank[0]`` are placed FN (mirrored about the
                   y axis) and the four of ``g_bank[1]`` N. The chip must merge the
                   memory's own layout into them before chip-level DRC and LVS.
``iprs.lef``       the abstract: outline, signal and supply pins as laid out, and M1   ``make views``
                   to M7 obstructed over the whole block
``iprs_ss.lib``,   timing views at SS, TT and FF on the extracted parasitics, each     ``make views``
``iprs_tt.lib``,   written with its own corner loaded alone and without port drivers
``iprs_ff.lib``
``iprs.v``         the final netlist, with scan flip-flops and stitched chains         ``make final``
``iprs_pg.v``      the same netlist with ``VDD`` and ``VSS`` as ports and every        ``make handoff``
                   instance's supply pins connected, for LVS at chip level
``iprs.spef``      parasitics of the routed block, one file for SS, TT and FF          ``make final``
``func.sdc``,      the block's constraints of each mode, in one file each, with the    ``make handoff``
``shift.sdc``      reference of the port budgets resolved for the final layout
``MANIFEST``       SHA-256 sums of the files above                                     ``make handoff``
=================  ==================================================================  ==================

Both netlists hold the filler and tap cells. These have no Liberty, so a timer reads them as empty black
boxes, which changes no path.

Sign-off extracts the layout once with the kit's one set of extraction rules and uses the result at SS,
TT and FF alike, so one SPEF serves every corner. The handed-over SPEF is the flow's. On run 9 it holds
a total of 210.4 pF over the 84,982 nets and 1,097,564 coupling capacitances, against 187.8 pF and
1,603,533 coupling capacitances in sign-off's own extraction of the same layout. Its timing is the more
pessimistic. Run 7 had +53.2 ps of setup slack at SS in the flow against +67.6 ps in sign-off, and run 9
has +44.1 ps in the flow. The Liberty views were written on this SPEF.

The block's SDC files (``constraints/func.sdc`` and ``constraints/shift.sdc``, which read
``constraints/ports.sdc``) set the port budgets against the mean clock arrival at the block's registers
through ``at_mean_arrival``, a procedure of the sign-off installation (``/opt/signoff/sdc.tcl``). That
procedure is not handed over. ``make handoff`` writes a copy of each mode instead, with ``ports.sdc``
written in place and the budgets referenced to one register clock pin,
``g_slice[0].u_chain.outer_l3_5[249]$_DFF_P_/CLK`` on run 9, the one nearest the mean arrival with SS,
TT and FF loaded together, which is chosen afresh for each layout. It lies within 0.1 ps of the mean at
each corner. The copy sets propagated clocks, which the procedure did as a side effect. ``shift.sdc``
takes the clock out of the input list with ``delete_from_list``, a command of OpenSTA. The copies keep the
port drivers and loads of the block's own timing. They are for timing the block alone, as sign-off did,
from the handed-over netlist and SPEF. At chip level the Liberty views stand in for them.

Pins
----

Every signal pin is a rectangle at the die edge on a routing track, 0.084 um deep and 0.024 um wide on M4
(0.024 by 0.084 um on M5). The abstract's pins were compared with the final DEF (Views as read back), and
the table gives the DEF of run 9. Positions are from the block's lower left corner, in the R0 orientation.

==========================================  =====  ======  =====  ============================  =================
pins                                        count  edge    layer  stretch                       pitch
==========================================  =====  ======  =====  ============================  =================
``agg_*``                                   1,131  west    M4     y 2.08 to 170.94 um           0.144 um (0.192
                                                                                                at 87 places)
``clk``                                     1      west    M4     y 134.46 um, the middle       --
``hv0_*``                                   1,025  east    M4     y 136.52 to 266.84 um         0.096 or 0.144 um
``hv1_*``                                   1,025  east    M4     y 2.08 to 132.40 um           0.096 or 0.144 um
``pd_*``                                    1,121  north   M5     x 30.88 to 60.06 um (609      0.048 um (one
                                                                  pins) and x 121.26 to         track)
                                                                  145.79 um (512), centred on
                                                                  the two SRAM channels at
                                                                  x 45.45 and 133.53 um
``rst_n``, ``scan_en``                      2      south   M5     x 54.49 and 99.13 um          --
``scan_in``, ``scan_out``                   64     south   M5     x 1.98 to 203.58 um           0.48 um or more
``VDD``, ``VSS``                            2      top     M1     the grid as drawn: rails on   straps 6.48 um
                                                           to M7  M1 and M2, single-cut via     apart a rail
                                                                  landings on M3 to M6, straps
                                                                  on M6 and M7
==========================================  =====  ======  =====  ============================  =================

The specification allows ``agg_*`` and ``hv*`` pins on M6 between power straps. Run 9 needs none.

Clock
-----

``clk`` drives one tree inside the block, built from the data flow as *Paulownia-IPRS specification*,
section "Clock tree", describes. On run 9 an H-tree of 22 trunk buffers runs from the pin to 89 region
taps. Below the taps hang 1,308 copies of the netlist's 59 clock gates, one for each cluster of a gate's
registers in a region, and 31 leaf drivers for the ungated registers. The eight SRAM clock pins are
driven in pairs by four taps, each fed through a buffer of its own from the trunk. All of this lies
inside the block and changes nothing at its boundary. Each copy takes the enable and ``scan_en`` of its
original, so the delivered netlist holds 1,367 clock gates where the RTL has 59, which an equivalence
check at chip level must expect.

Every port register launches or captures on the rising edge, and the port budgets of *Paulownia-IPRS
specification*, section "Timing", count from the mean clock arrival at the block's registers, not from
the ``clk`` pin. The chip tree balances the block against the aggregator and match-action flip-flops that
exchange data with it directly: the clock must reach those flip-flops together with the block's mean
register arrival, that is, reach the ``clk`` pin earlier by the mean arrival in the table. The block meets
hold for any delay outside of zero or more from that arrival.

=============================================  ===========================  =====  ======================
figure                                         value                        run    source
=============================================  ===========================  =====  ======================
mean register arrival, SS / TT / FF            248.0 / 194.5 / 166.3 ps     9      ``make handoff``
largest insertion delay, SS / FF               282.2 / 184.8 ps             9      ``make check-insertion``
port registers from the mean, SS / FF          within 20.8 / 12.6 ps        9      ``make check-insertion``
port registers from the mean, SS / FF          within 4.7 / 6.7 ps          9      flow, final report
skew over every register, SS / FF              72.5 / 46.2 ps               9      flow, final report
SRAM clock ahead of the mean, SS               48.1 to 54.8 ps              9      flow, final report
SRAM clock ahead of the mean, FF               29.5 to 37.1 ps              9      flow, final report
clock tree path of the views, min / max, SS    173.0 / 256.0 ps             9      ``iprs_ss.lib``
clock tree path of the views, min / max, TT    138.1 / 200.1 ps             9      ``iprs_tt.lib``
clock tree path of the views, min / max, FF    119.0 / 172.3 ps             9      ``iprs_ff.lib``
=============================================  ===========================  =====  ======================

The insertion limit is 350 ps at every corner. ``make check-insertion`` times the clock on wires
estimated from the placement and counts 4,311 port registers. The flow's final report times it on the
extracted SPEF, as the views and the mean arrival are, and counts 4,364. The SRAM clock advance serves
the macros' hold on their inputs and does not reach the ports. The clock tree path figures are the rising
edge at zero slew on ``clk``, without a driver on the pin.

The views count every arc from the ``clk`` pin and are meant for propagated clocks. With an ideal clock,
OpenSTA subtracts the view's clock tree path from its arcs (shown as "macro clock tree delay"), as if the
block's registers were clocked at the ideal edge, and the figures below no longer apply. The views carry no
clock uncertainty, which the chip sets for its own paths. Their delay arcs (clock to output) carry no
derate, while their setup and hold already hold the block's internal derate. The chip must therefore
derate the instance's delay arcs as its other cells (5% late and early in the block's own timing).
Without that, clock to output reads 5% short on late paths and 5% long on early ones (on run 7's views at
SS, ``hv0_data[1023]`` read 368.5 ps late and 347.7 ps early against the block's 386.7 and 330.5 ps).

The figures below are the extremes over each group of ports, as run 9's views give them at zero input
slew and 5 fF on each output, with propagated clocks and the 5% derate on the view's delay arcs
(``make check-views``). A negative setup allows the data after the clock edge at ``clk``.

==========  ======  ================  ================  ====================  ====================
ports       corner  setup, largest    hold, largest     clock to output,      clock to output,
                                                        late, largest         early, least
==========  ======  ================  ================  ====================  ====================
``agg_*``   SS      181.1 ps          178.2 ps          --                    --
``agg_*``   TT      99.5 ps           145.0 ps          --                    --
``agg_*``   FF      52.9 ps           130.7 ps          --                    --
``rst_n``   SS      -67.6 ps          166.2 ps          --                    --
``rst_n``   FF      -70.6 ps          127.0 ps          --                    --
``hv*``     SS      --                --                643.7 ps              295.8 ps
``hv*``     TT      --                --                456.6 ps              229.4 ps
``hv*``     FF      --                --                352.0 ps              193.0 ps
``pd_*``    SS      --                --                562.3 ps              300.3 ps
``pd_*``    FF      --                --                310.0 ps              193.3 ps
==========  ======  ================  ================  ====================  ====================

The hold figures are large because the budgets count from the mean register arrival: the chip's
neighbouring flip-flops, clocked that much later than the ``clk`` pin, meet them with zero delay outside.
Inputs are timed in the block with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF load. The views
leave the driver to the chip. A weaker driver or a larger load must be checked at chip level.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like data with half the period as its budget.
It must come from a register on the core clock.

==================================  ===============================================================
rule                                value
==================================  ===============================================================
length after power-up or scan       at least 12 cycles low (L + 2, with the output edge L = 10)
neighbours in reset                 the aggregator, the match-action stage and the buffer writer
                                    are held in reset for at least as long
first cycle after reset             words on ``agg_*`` are accepted from the first word that holds a
                                    start, and the word in the first cycle with ``rst_n`` high only if
                                    it holds one
outputs during reset                arbitrary at the first 11 edges of the reset, the last a
                                    closing word, and from the 12th edge ``hv0_valid``,
                                    ``hv1_valid`` and ``pd_valid`` stay low until accepted words
                                    reach them
reset in traffic                    any length, one cycle included
==================================  ===============================================================

A neighbour that leaves reset with ``rst_n`` first samples the outputs of that edge. After scan test,
the block needs a functional reset before it takes traffic, since shifting leaves its registers in
arbitrary states. The effect of a reset on traffic in flight is specified in *Paulownia-IPRS
specification*, section "Reset".

Bus contract
------------

The aggregator must keep to these rules:

* the words of a packet arrive in consecutive cycles with ``agg_valid`` high
* no packet is shorter than 64 bytes
* a word holds at most one start in each half

The third rule follows from the first two. The outcome of a word that breaks a rule is given in
*Paulownia-IPRS interface*, section "Where requests meet". The block has no ready or backpressure signal.
The match-action stage must take a vector on each of ``hv0_*`` and ``hv1_*`` in every cycle, and the
buffer writer a word on ``pd_*`` in every cycle. The latency from ``agg_*`` to ``pd_*`` and ``hv*`` is fixed
and is given in *Paulownia-IPRS interface*, section "Normal operation".

Scan
----

The chains are stitched by location after placement, so the RTL ties ``scan_out`` low and only the
delivered netlist holds the chains. The scan flip-flops have an inverted output only, and a chain may
invert its data. The test program takes each chain's order and inversions from the delivered netlist.

=====================================  ==========================================  =====  =====================
item                                   value                                       run    source
=====================================  ==========================================  =====  =====================
chains                                 32, between ``scan_in`` and ``scan_out``    9      ``make check-layout``
chain length                           750 or 751 flip-flops                       9      ``make check-layout``
shift clock                            100 MHz on ``clk``, asynchronous to the     --     constraints
                                       core clock
port budgets in shift                  half the scan period (5 ns) outside, every  --     constraints
                                       port
shift setup slack, SS                  +4.530 ns                                   9      sign-off
``scan_en`` to the 25,390 SE pins      up to 1,442 ps at SS, 733 ps at FF, no      9      runs/handoff-views.rst
                                       derate
=====================================  ==========================================  =====  =====================

``scan_en`` selects the scan inputs of the 24,023 flip-flops and is also the test enable of every clock
gate, the 1,308 copies included, so all gated registers are clocked during shift. It is held by case
analysis in both modes (0 in ``func``, 1 in ``shift``), so no timing check covers its change. At SS a
change of ``scan_en`` one core cycle before a clock edge misses setup by 448 ps at the farthest clock gate
and by 258 ps at the farthest flip-flop, without derate or uncertainty, so it must change while the clock
is stopped or slowed to the shift clock. A capture at the core clock right after shift is not supported.
``scan_en`` must be low in functional operation.

The views are written in the functional mode only. They hold no arc for ``scan_en``, and shift timing at
chip level is taken from the netlist, the SPEF and ``shift.sdc``.

Power
-----

The block is fed from bumps on M7. Each rail has its bumps on a 50 um square array, with the arrays of the
two rails offset by half a pitch in both directions, and each bump is a 16 um pad. Every M7 strap crossing
under a pad is a feed point, and the block's IR analysis feeds the grid at those points alone. The chip's
bump map must put a bump of the right rail on each pad of the block.

=======================================================  ===============================================
bump map item                                            position or rule
=======================================================  ===============================================
VSS array                                                a bump centre at (29.58, 9.48) um from the
                                                         block's lower left corner, 50 um pitch
VDD array                                                a bump centre at (54.58, 34.48) um, 50 um pitch
pad                                                      16 um square on M7
each SRAM macro                                          its own VSS pad 11.7 um above the macro's centre
                                                         and VDD pad 11.7 um below it, and the array
                                                         bumps whose pads would overlap these are left
                                                         out
each channel between SRAM columns                        a VSS pad at y = 259.48 um and a VDD pad at
                                                         y = 234.48 um on the channel's centre line
                                                         (x = 45.45 and 133.53 um), and the array bumps
                                                         whose pads would overlap these are left out
west and east VDD columns                                reach over the block's edge, so the
                                                         neighbour's M7 under them must be VDD or empty
=======================================================  ===============================================

The feed points, the crossings of each rail's M6 and M7 straps under its pads, are listed under
``power.sources`` in the sign-off set-up, written by the floorplan stage.

The static IR drop limit of 3% per rail (21 mV at 0.7 V) is the block's share, counted from the bump pads
down to the cells. The chip's own drop up to the bumps (package and bumps) adds to it and must be budgeted
at chip level.

===================================  ===============================  =====  =================================
figure                               value                            run    source
===================================  ===============================  =====  =================================
static IR drop, VDD                  17.3 mV (2.48%), limit 21 mV     11     sign-off
static IR drop, VSS                  15.8 mV (2.25%), limit 21 mV     11     sign-off
feed points, VDD / VSS               145 / 173                        11     floorplan, ``power.sources``
power at TT on the bench workload    154.0 mW                         11     sign-off, estimate
SRAM power, each of eight            about 9 mW, 6 mW planned         3      sign-off power analysis, estimate
M6 / M7 tracks taken by straps       14.8% / 24.4%, limit 30%         9      ``make check-grid``
===================================  ===============================  =====  =================================

The worst VDD drop lies at the top of the east channel, among the ``pd_*`` output drivers, and the worst
VSS drop at a clock tap in the east logic. The drop and power rest on the SRAM's Liberty power, which the
kit gives at the typical corner only, and are estimates.

Metal stack
-----------

The block uses M1 to M7 and their vias. The product has no M8, M9, V7 or V8, and the GDS holds no shape
on them, nor may the chip place any there. Pins are on M4 on the west and east edges and on M5 on the
north and south edges. The power straps are on M6 and M7. The abstract obstructs M1 to M7 over the whole
block, so no layer is left free over it and chip wiring must pass around it.

The chip should build its technology with the block's set-up script, so that block and chip use the
same stack: ``tclsh flow/tech7.tcl PLATFORM_DIR OUTPUT_DIR`` on the installed ASAP7 platform of
OpenROAD-flow-scripts. It needs nothing else of the project, and writes into ``OUTPUT_DIR`` only. On a
fresh folder its output differs from the installed platform by exactly the items below, which were
listed by comparing each written file with its source (runs/handoff-views.rst).

=======================  =======================================================================
file                     difference from the installed platform
=======================  =======================================================================
``lef/tech7.lef``        from ``asap7_tech_1x_201209.lef``: layers V7, M8, V8, M9, V9 and Pad, vias
                         VIA78, VIA89 and VIA9Pad, and via rules M8_M7, M9_M8 and Pad_M9 removed,
                         with the blank lines after them, and nothing else
``make_tracks.tcl``      from ``openRoad/make_tracks.tcl``: the tracks of Pad, M9 and M8 removed
``setRC.tcl``            the via resistance of V7 and V8 removed (the platform gives M8 and M9 no
                         wire RC)
``lef/``, ``lib/``,      the L, R and SL cell views at SS, TT and FF, and the ``fakeram7_64x256``
``gds/``                 LEF and Liberty, copied unchanged (byte for byte), and nothing else of
                         the platform
=======================  =======================================================================

V9 and the pad layer stand on M9 and can exist only with it. The kit's extraction rules
(``rcx_patterns.rules``, which count ten layers) are used as they stand by the flow and by sign-off,
since no wire lies above M7.

Views as read back
------------------

``make check-views`` reads the hand-off views as the chip would, and fails if any item differs. On run 9's
final layout every item passed, and ``make handoff check-views`` on the clean builds of run 10 and of
release 1.0 (run 11) gave the same 21 passes with the same figures.

==================================  ==========================================================================
compared                            result on run 9
==================================  ==========================================================================
abstract size against the die       207.63 x 268.92 um in both
pin names and directions            4,369 signal pins in both, and ``VDD`` and ``VSS`` in the abstract
pin layer and rectangle             all 4,369 as placed in the final DEF
supply pins                         all 72 VDD and 74 VSS straps of the DEF in the abstract's pins
setup and hold, 1,164 inputs        view within 0.43 ps of the block at SS, TT and FF
clock to output, 3,185 outputs      view within 0.98 ps of the block at SS, TT and FF
==================================  ==========================================================================

The Liberty views are timed in OpenSTA inside a wrapper, the block in the layout tool on its parasitics,
one corner a session, with the same clock, loads and derates and every port timed from the clock edge at
``clk``. The 18 outputs that the design holds constant and ``scan_en``, under case analysis, have no arc
in either. Not compared: the GDS against the abstract (the GDS has its own dropped-layer check), the
abstract's obstructions, the views' slew and capacitance tables away from zero slew, and the views in
the shift mode, which are not written. The handed-over ``func.sdc`` was read once in OpenSTA with the
handed-over netlist and SPEF at SS (runs/handoff-views.rst).

Sign-off
--------

The release sign-off of release 1.0 (run 11) ended in SIGNOFF PASS: 30 checks passed, and frozen,
antenna, levels and faults did not apply. Its figures matched those that run 10's whole sign-off
recorded. Timing was checked in both modes at SS, TT and FF, on sign-off's own extraction.

=================================================  ================================================
covered                                            not covered
=================================================  ================================================
timing in ``func`` and ``shift`` at SS, TT, FF     the change of ``scan_en`` (case analysis in
                                                   both modes), and capture at the core clock
slew, capacitance and fanout                       crosstalk delay and noise, which no check
                                                   of the sign-off covers
static IR drop from the bump feed points           dynamic drop, electromigration (the kit gives
                                                   no current limits)
DRC with the kit's deck (114 of 567 windows        the windows that the deck did not draw, and
judged), routing, LVS of the block                 LVS at chip level, which needs ``iprs_pg.v``
gate-level simulation, equivalence of the final    the first clock tick after power-up, in the
netlist with the RTL (rtl and equiv)               project's own equivalence targets only
timing through the SRAM                            only on its typical view, with a 10% derate:
                                                   estimates
the flow's antenna check (no violation)            antenna rules in sign-off, and fault coverage
                                                   of the scan test (not applicable on this kit
                                                   and set-up)
=================================================  ================================================
