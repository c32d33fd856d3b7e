Paulownia-IPRS integration notes
================================

Paulownia-IPRS is handed to the chip as one hard block, ``iprs``, laid out on the seven-metal ASAP7 stack.
One instance serves one port group, and the chip holds sixteen. These notes give what the chip team
receives and what the block expects at its boundary. The function and the ports are specified in
*Paulownia-IPRS specification* and *Paulownia-IPRS interface*.

Hand-off
--------

The Makefile builds every view from a clean checkout and the installed kit: ``make gds`` the layout views
under ``build/iprs/final/`` and ``make views`` the LEF abstract and the Liberty views under
``build/iprs/views/``. Figures that come from a run (area, outline, insertion delay, slack, power, IR drop)
are given in the results table of the README.

==========================  ==============================================================================
view                        content
==========================  ==============================================================================
GDS                         the routed block with the kit's cells merged, on M1 to M7 only
LEF abstract                outline, signal pins and supply pins as the layout was made, with M1 to M7
                            obstructed over the whole block
netlist                     the routed Verilog netlist, with scan flip-flops and stitched chains
SPEF                        parasitics extracted from the routed layout
Liberty                     timing views of the block at SS, TT and FF on the extracted parasitics, each
                            written with its own corner loaded alone, and without the port drivers of the
                            SDC, which the chip replaces by its own
SDC                         one file a mode, ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
                            share ``constraints/ports.sdc``
seven-metal set-up          ``flow/tech7.tcl``, run as ``tclsh flow/tech7.tcl PLATFORM_DIR OUTPUT_DIR``
==========================  ==============================================================================

The set-up script reads the installed ASAP7 platform and writes a copy without M8, M9, V7 and V8. It
removes the layers, the vias and via rules that use them, their tracks and their RC values, and changes
nothing else. The chip should build its own technology with it, so that block and chip use the same
stack.

The SDC files set the port budgets against the mean clock arrival through ``at_mean_arrival``, a procedure
of the sign-off installation that they source. A timer without that procedure must reference the budgets to
the same arrival.

Clocking and reset
------------------

``clk`` enters at the middle of the west edge and drives one tree inside the block. The insertion delay is
at most 350 ps at every corner, which the chip tree uses to balance the block against the aggregator and
match-action flip-flops that exchange data with it directly. The SRAMs are clocked about 50 ps ahead of the
registers inside the block, which does not affect the ports.

Port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip
must deliver each input, and take each output, within the budget that the block leaves outside, counted from
that arrival. The block meets hold for any delay outside of zero or more. The budgets are listed in
*Paulownia-IPRS specification*, section "Timing". Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and
outputs with a 5 fF load. A weaker driver or a larger load must be checked at chip level.

``rst_n`` is synchronous and active low, and it is timed like data with half the period as its budget. It
must come from a register on the core clock. A reset of this block alone is allowed at any time, and its
effect on traffic in flight is specified in *Paulownia-IPRS specification*, section "Reset". After scan
test, the block needs a functional reset before it takes traffic, since shifting leaves its registers in
arbitrary states.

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

The block has 32 scan chains between ``scan_in`` and ``scan_out`` on the south edge. The chains are stitched
by location after placement, so the RTL ties ``scan_out`` low and only the delivered netlist holds the
chains. The scan flip-flops have an inverted output only, and a chain may invert its data. The test
program takes each chain's order and inversions from the delivered netlist.

``scan_en`` selects the scan inputs of the flip-flops and is also the test enable of every clock gate, so
all gated registers are clocked during shift. Shift runs at 100 MHz on ``clk``, asynchronous to the core
clock. In the shift mode every port is timed with half the scan period outside the block. ``scan_en`` must
be low in functional operation.

Power
-----

The block is fed from bumps on M7. Each rail has its bumps on a 50 um square array, with the arrays of the
two rails offset by half a pitch in both directions, and each bump is a 16 um pad. Every M7 strap crossing
under a pad is a feed point, and the block's IR analysis feeds the grid at those points alone. The chip's
bump map must put a bump of the right rail on each pad of the block: the block is placed so that the VSS
array has a bump centre at (29.58, 9.48) um from the block's lower left corner and the VDD array at
(54.58, 34.48) um. The VDD bumps of the west and east columns reach over the block's edge, so the
neighbour's M7 under them must be VDD or empty. Over the SRAM band each macro has its own VSS and VDD pad
(Power grid in the specification), closer than the array pitch; the array bumps that these replace are
left out. The feed points, the crossings of each rail's M6 and M7 straps under its pads, are listed under
``power.sources`` in the sign-off set-up, written by the floorplan stage.

The static IR drop limit of 3% per rail (21 mV at 0.7 V) is the block's share, counted from the bump pads
down to the cells. The chip's own drop up to the bumps adds to it and must be budgeted at chip level. The
block's analysis takes each instance's power from the sign-off power analysis, about 9 mW in each of the
eight SRAM macros against the 6 mW planned.

Metal stack
-----------

The block uses M1 to M7 and their vias. The GDS holds no shape on M8, M9, V7 or V8, and the chip must not
place any there either, since the product has no such layers. Pins are on M4 on the west and east edges,
or on M6 between power straps where needed, and on M5 on the north and south edges. The power straps are on M6
and M7 and take at most 30% of the tracks of each. The LEF abstract leaves no layer free over the
block, so chip wiring must pass around it.
