Hand-off views of run 9 read back
=================================

Run 9 is commit fd42e52, built from synthesis to the views in a clean clone by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. Its build folder was copied into one of its own, and the hand-off targets were
run there without a new layout: ``make handoff``, then ``make check-views`` and ``make
check-views-fails``. Each took ``THREADS=8``, the value of the copied build, so that every stage stamp
matched, ``IPRS_THREADS=4`` for the layout sessions, and make's ``-o`` for ``build/iprs/final/iprs.odb``,
``build/iprs/final/iprs.gds`` and ``build/iprs/views/done``. No layout stage ran again, and the views are
run 9's own, written by ``make views`` in that build.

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
    PASS setup/slow   setup: 1164 ports timed, block's largest 181.0 ps, largest view-block gap +0.43 ps at agg_eop[0]
    PASS late/slow    clock to output, late: 3185 ports timed, block's largest 643.0 ps, largest view-block gap +0.98 ps at hv0_data[149]
    PASS hold/fast    hold: 1164 ports timed, block's largest 130.7 ps, largest view-block gap -0.01 ps at agg_eop_byte[11]

=========================  ===========  ===========  ===========
largest gap, view - block  SS           TT           FF
=========================  ===========  ===========  ===========
setup, 1,164 inputs        +0.43 ps     +0.30 ps     +0.27 ps
hold, 1,164 inputs         +0.01 ps     +0.01 ps     -0.01 ps
clock to output, late      +0.98 ps     +0.52 ps     +0.47 ps
clock to output, early     -0.53 ps     -0.31 ps     -0.27 ps
=========================  ===========  ===========  ===========

The tolerance is 1 ps for setup and hold, read at a point of the tables, and 3 ps for clock to output,
read at 5 fF between two points. ``scan_en`` and the 18 constant outputs have no arc on either side.

The extremes by port group in *Paulownia-IPRS integration notes*, section "Clock", were taken from the
view side of this run (``build/iprs/views_read/view_*.txt``).

When the check was written, on run 7's views, a first reading without the derates on the view side gave
clock to output 5% short on late paths and 5% long on early ones (``hv0_data[1023]`` at SS: 368.5 and
347.7 ps against the block's 386.7 and 330.5 ps), while setup and hold agreed. The views' delay arcs
carry no derate and their checks carry the block's internal one, so the chip must derate the instance
like its other cells. A first reading with an ideal clock gave clock to output 275.6 ps shorter at SS,
run 7's largest clock tree path: OpenSTA then subtracts it. These readings were not repeated on run 9.

``make check-views-fails`` moves ``agg_data[0]`` up one M4 track in a copy of the abstract and raises the
SS setup tables of ``agg_data[1023]`` by 20 ps in a copy of ``iprs_ss.lib``. The check then failed on
both::

    FAIL pin_shapes   4368 pins with layer and rectangle as placed, 1 differ, among them agg_data[0]
    FAIL setup/slow   setup: 1164 ports timed, block's largest 181.0 ps, largest view-block gap +20.00 ps at agg_data[1023]; 0 without an arc in the view, 0 with an arc only there, 1 over 1 ps
    FAIL: 2 of 11 items
    check_views_damaged: the check failed the damaged input on each fault

Constraints and parasitics
--------------------------

The handed-over ``func.sdc`` was read once in ``sta`` with the handed-over ``iprs.v`` and ``iprs.spef`` and
the SS cell libraries of the seven-metal platform (``read_liberty`` for each, ``read_verilog``,
``link_design iprs``, ``read_spef``, ``read_sdc``, ``report_worst_slack``). Every constraint matched, and
the reference register resolved. The filler and tap cells, which have no Liberty, became black boxes.

==========================================  ============  ============
figure at SS, run 9                         setup WNS     hold WNS
==========================================  ============  ============
handed-over SDC, netlist and SPEF, ``sta``  +44.1 ps      +16.6 ps
flow, final report (SS and FF loaded)       +44.1 ps      +16.6 ps
==========================================  ============  ============

Sign-off's own timing of run 9 had not ended when this was read. On run 7 it gave +67.6 ps of setup slack
at SS against +53.2 ps in the flow.

``make handoff`` reported the reference register of both modes,
``g_slice[0].u_chain.outer_l3_5[249]$_DFF_P_/CLK``, +0.0, +0.0 and -0.0 ps from the mean register arrival
of 248.0, 194.5 and 166.3 ps at SS, TT and FF.

The flow's SPEF and sign-off's extraction of the same layout (``parasitics/SS.spef`` of run 9's sign-off,
equal to its TT and FF files by ``cmp``) both hold 84,982 nets. Their totals, by
``awk '/^\*D_NET/ {s += $3} END {print s}'``, are 210.43 pF and 187.80 pF. Both keep coupling
capacitances: the extractors report 1,097,564 in the flow and 1,603,533 in sign-off, and each stands
under both of its nets in the SPEF (2,195,128 and 3,207,066 coupling lines). Run 7's record said that the
flow grounds every coupling, and that does not hold for run 9's SPEF, which was written by the same
``flow/finish.tcl``.

``scan_en``
-----------

``scan_en`` is held by case analysis in both modes, so neither the views nor sign-off time its change. Its
delay to the scan flip-flops and the clock gates was read once on run 9's final layout, at SS and FF
(``CORNER=slow`` and ``fast``), with this script run by the layout tool from the project's root:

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
``[get_pins -hierarchical */SE]``), taken apart for the flip-flops and the clock gates. No derate or
uncertainty was set.

======  ==================  ==========================================  ====================================
corner  SE pins             latest arrival                              setup at a 909 ps period
======  ==================  ==========================================  ====================================
SS      25,390: 24,023      1,442.1 ps at a clock gate copy, 1,350.3    -448.4 ps at the clock gate,
        flip-flops, 1,367   ps at a flip-flop                           -257.5 ps at the flip-flop
        clock gates
FF      25,390              733.4 ps at the same clock gate             +254.2 ps
======  ==================  ==========================================  ====================================

The latest pins are ``g_slice[0].u_chain.g_stage[4].u_gate.u_cell_r1_5_74/SE`` (``ICGx5_ASAP7_75t_R``) and
``g_slice[1].u_vector.side_7[11]$_DFF_P_/SE``. At SS 851 of the clock gates' SE pins see ``scan_en`` later
than 909 ps. The path to the latest pin passes 16 buffers and inverters, all placed by the repair on
the ``scan_en`` net. On run 7 the net reached 24,082 SE pins (59 clock gates) by 1,175.3 ps at SS and
585.3 ps at FF, and missed a 909 ps period by 82.4 ps.

Seven-metal set-up
------------------

At commit e29295c, ``tclsh flow/tech7.tcl /opt/orfs/flow/platforms/asap7 DIR`` was run on an empty folder,
and each written file was compared with its source by ``diff`` (text) and ``cmp`` (copies). Before that
commit the technology LEF kept the blank lines of the removed blocks (13 lines), and the cell GDS of the
SRAM threshold flavour was copied though no LEF or Liberty of it was. Now the technology LEF differs by
the removed blocks alone (V7, M8, V8, M9, V9, Pad, VIA78, VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9),
``make_tracks.tcl`` by the Pad, M9 and M8 tracks, ``setRC.tcl`` by the V7 and V8 resistances, and the 54
copied files equal their sources (one is the kit's symbolic link between its two fast RVT views of the
simple cells, copied as a link). The script stops if a removed layer is still named or any other layer
is lost. Copies of the kit's LEF with an unterminated M6 block and with M8 named inside M5 each stopped
it with exit 1. The script has not changed since, and the comparison was not repeated for run 9.

Clean build
-----------

Run 9's build started from an empty build folder. Its stages, by ``build/iprs/reports/times.txt``, took
13 min 3 s of wall time on the shared machine with ``THREADS=8``:

=====================================  =========
stage                                  time
=====================================  =========
synthesis                              37 s
floorplan to detailed placement        74 s
clock tree                             349 s
global and detailed route, final       108 s
GDS merge                              178 s
views (abstract, SS, TT, FF)           37 s
=====================================  =========

The die is the frozen outline, 207.63 by 268.92 um. ``make handoff`` then took 1 min 45 s in the copied
folder, with the dropped-layer check of the GDS, and wrote all ten files and ``MANIFEST``:

=================  ==================
file               size
=================  ==================
``iprs.gds``       210,133,894 bytes
``iprs.lef``       11,712,719 bytes
``iprs_ss.lib``    11,376,238 bytes
``iprs_tt.lib``    11,064,135 bytes
``iprs_ff.lib``    11,005,789 bytes
``iprs.v``         52,616,015 bytes
``iprs_pg.v``      77,253,119 bytes
``iprs.spef``      162,732,866 bytes
``func.sdc``       2,038 bytes
``shift.sdc``      1,618 bytes
=================  ==================

Not checked
-----------

* The GDS against the abstract, beyond the dropped-layer check of ``make handoff``.
* The abstract's obstructions, and the views' tables away from zero input slew and 5 fF.
* The shift mode at chip level: the views are written in the functional mode only.
* ``iprs_pg.v`` in an LVS run: it was read only for its ports and supply connections (1,006,563 of each
  rail, one for every instance of the final DEF).
* Sign-off's timing, IR drop and power of run 9, whose whole sign-off was still running.
