Hand-off views of run 7 read back
=================================

Run 7's final databases (commit 3225c34) were copied into a build folder of their own, and the hand-off
targets were run on them without a new layout: ``make handoff``, then ``make check-views``
and ``make check-views-fails``, each with make's ``-o`` for ``build/iprs/final/iprs.odb``,
``build/iprs/final/iprs.gds`` and ``build/iprs/views/done``. The views are therefore run 7's own, written
by ``make views`` in that run.

Views against the layout
------------------------

``make check-views`` compares the abstract's pins with the final DEF, and times each Liberty view in
OpenSTA (``sta``) inside a wrapper against the block in the layout tool on its SPEF, one corner a
session. Both sides take the functional clock, the case analysis on ``scan_en``, the 5 fF loads and the
5% derates, have no port driver and no clock uncertainty, and time every port from the clock edge at
``clk`` with propagated clocks. All 21 items passed::

    PASS pin_shapes   4369 pins with layer and rectangle as placed, 0 differ
    pins by side and layer: east M4 2050, north M5 1121, south M5 66, west M4 1132
    PASS supply_VDD   72 stripes in the DEF, 72 of them in the abstract
    PASS setup/slow   setup: 1164 ports timed, block's largest 158.2 ps, largest view-block gap +0.32 ps at agg_sop[12]
    PASS late/slow    clock to output, late: 3185 ports timed, block's largest 610.9 ps, largest view-block gap +0.56 ps at hv1_data[437]
    PASS hold/fast    hold: 1164 ports timed, block's largest 136.6 ps, largest view-block gap +0.00 ps at agg_data[0]

=========================  ===========  ===========  ===========
largest gap, view - block  SS           TT           FF
=========================  ===========  ===========  ===========
setup, 1,164 inputs        +0.32 ps     +0.24 ps     +0.20 ps
hold, 1,164 inputs         0.00 ps      0.00 ps      0.00 ps
clock to output, late      +0.56 ps     +0.53 ps     +0.50 ps
clock to output, early     -0.46 ps     -0.33 ps     -0.27 ps
=========================  ===========  ===========  ===========

The tolerance is 1 ps for setup and hold, read at a point of the tables, and 3 ps for clock to output,
read at 5 fF between two points. ``scan_en`` and the 18 constant outputs have no arc on either side.

A first reading without the derates on the view side gave clock to output 5% short on late paths and
5% long on early ones (``hv0_data[1023]`` at SS: 368.5 and 347.7 ps against the block's 386.7 and 330.5
ps), while setup and hold agreed. The views' delay arcs carry no derate and their checks carry the
block's internal one, so the chip must derate the instance like its other cells. A first reading with
an ideal clock gave clock to output 275.6 ps shorter at SS: OpenSTA then subtracts the view's maximum
clock tree path. Both are in *Paulownia-IPRS integration notes*, section "Clock".

``make check-views-fails`` moves ``agg_data[0]`` up one M4 track in a copy of the abstract and raises the
SS setup tables of ``agg_data[1023]`` by 20 ps in a copy of ``iprs_ss.lib``. The check then failed on
both::

    FAIL pin_shapes   4368 pins with layer and rectangle as placed, 1 differ, among them agg_data[0]
    FAIL setup/slow   setup: 1164 ports timed, block's largest 158.2 ps, largest view-block gap +20.00 ps at agg_data[1023]; 0 without an arc in the view, 0 with an arc only there, 1 over 1 ps
    FAIL: 2 of 11 items
    check_views_damaged: the check failed the damaged input on each fault

Constraints and parasitics
--------------------------

The handed-over ``func.sdc`` was read once in ``sta`` with the handed-over ``iprs.v`` and ``iprs.spef`` and
the SS cell libraries of the seven-metal platform (``read_liberty`` for each, ``read_verilog``,
``link_design iprs``, ``read_spef``, ``read_sdc``, ``report_worst_slack``). Every constraint matched, and
the reference register resolved. The filler and tap cells, which have no Liberty, became black boxes.

==========================================  ============  ============
figure at SS                                setup WNS     hold WNS
==========================================  ============  ============
handed-over SDC, netlist and SPEF, ``sta``  +53.4 ps      +29.4 ps
flow, final report (SS and FF loaded)       +53.2 ps      +29.5 ps
sign-off, on its own extraction             +67.6 ps      +28.4 ps
==========================================  ============  ============

``make handoff`` reported the reference register of both modes, ``g_slice[0].u_chain.unsupported_5$_DFF_P_/CLK``,
0.0, -0.1 and +0.1 ps from the mean register arrival of 268.7, 206.8 and 174.3 ps at SS, TT and FF.

The flow's SPEF and sign-off's extraction of the same layout (``parasitics/SS.spef``, equal to its TT and
FF files) both hold 89,979 nets. Their totals, by ``awk '/^\*D_NET/ {s += $3} END {print s}'``, are
214.17 pF and 190.40 pF. The flow grounds every coupling, sign-off keeps them.

``scan_en``
-----------

``scan_en`` is held by case analysis in both modes, so neither the views nor sign-off time its change. Its
delay to the scan flip-flops was read once on run 7's final layout, at SS and FF (``CORNER=slow`` and
``fast``), with this script run by the layout tool from the project's root:

.. code-block:: tcl

    source flow/settings.tcl
    source flow/common.tcl
    read_platform $::env(CORNER)
    read_db build/iprs/final/iprs.odb
    read_spef build/iprs/final/iprs.spef
    create_clock -name core_clk -period 909 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    report_checks -from [get_ports scan_en] -path_delay max -digits 1 -format end

with the latest arrival over the SE pins (``get_property`` ``arrival_max_rise`` and ``_fall`` of
``[get_pins -hierarchical */SE]``). No derate or uncertainty was set.

======  =======  =====================  ====================================
corner  SE pins  latest arrival         setup at a 909 ps period
======  =======  =====================  ====================================
SS      24,082   1,175.3 ps             -82.4 ps, ``outer_l3_8_n[143]``
FF      24,082   585.3 ps               +456.6 ps
======  =======  =====================  ====================================

Seven-metal set-up
------------------

``tclsh flow/tech7.tcl /opt/orfs/flow/platforms/asap7 DIR`` was run on an empty folder, and each written
file was compared with its source by ``diff`` (text) and ``cmp`` (copies). Before this change the
technology LEF kept the blank lines of the removed blocks (13 lines), and the cell GDS of the SRAM
threshold flavour was copied though no LEF or Liberty of it was. Now the technology LEF differs by the
removed blocks alone (V7, M8, V8, M9, V9, Pad, VIA78, VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9),
``make_tracks.tcl`` by the Pad, M9 and M8 tracks, ``setRC.tcl`` by the V7 and V8 resistances, and the 54
copied files equal their sources (one is the kit's symbolic link between its two fast RVT views of the
simple cells, copied as a link). The script stops if a removed layer is still named or any other layer
is lost. Copies of the kit's LEF with an unterminated M6 block and with M8 named inside M5 each stopped
it with exit 1.

Clean build
-----------

``make handoff THREADS=4`` was run once in a fresh clone at commit e29295c, with the RTL of commit cfb1ebc
(the realigner recode, after run 7), from synthesis to the hand-off folder. It took 19 min 3 s on the
shared machine, of which 3 min 35 s went to the GDS merge, and wrote all ten files and ``MANIFEST``.
``make check-views`` then passed all 21 items on that layout, with the largest gap 1.11 ps (clock to
output, late, SS). That layout is not run 7 and none of its figures are used in the notes. Its die came
out 208.116 by 268.92 um (55,967 um2), wider than run 7's 207.63 um and above the outline goal of
55,836 um2, and its port registers lay within 35.2 ps of the mean at SS (flow, final report) against
13.7 ps in run 7.

Not checked
-----------

* The GDS against the abstract, beyond the dropped-layer check of ``make handoff``.
* The abstract's obstructions, and the views' tables away from zero input slew and 5 fF.
* The shift mode at chip level: the views are written in the functional mode only.
* ``iprs_pg.v`` in an LVS run: it was read only for its ports and supply connections (1,007,135 of each
  rail, one for every instance).
