Run 15: the layout scripts on OpenROAD's commands
=================================================

Commit 07c5cb6 keeps the constraints and the layout scripts to OpenROAD's commands, options and odb
methods. Before it, detailed placement called ``repair_design -case_ports`` and the clock-tree stage and
the insertion check called ``sta::db_to_sta_pin``, neither of which OpenROAD 26Q2 has, so on OpenROAD
those three stopped with an error. A reading of every command, odb method and option in constraints/,
flow/ and scripts/ against OpenROAD found eight more places where the scripts relied on the layout tool.
Each now takes OpenROAD's form:

==============================  ======================================  ======================================
place                           before                                  now
==============================  ======================================  ======================================
detailed placement              ``repair_design -case_ports``           no option: the repair lifts the case
                                                                        analysis on ``scan_en`` itself
clock tree, insertion check     ``sta::db_to_sta_pin``                  ``sta::find_pin`` on the terminal's
                                                                        name
every stage                     ``set_dont_use`` before a design is     set with the constraints, once the
                                read                                    design is linked
constraints, clock arrivals,    ``with_output_to_variable``, whose      a proc around
hand-off                        body OpenROAD runs in a frame of its    ``utl::redirectStringBegin`` and
                                own, dropping its errors                ``End`` that raises errors
unmatched constraints           "not found" or the layout tool's        "not found", the timer's wording
                                wording
stage summaries                 ``report_design_area > file``, which    ``utl::redirectFileBegin`` and
                                OpenROAD does not redirect              ``End``
power straps, grid check        odb ``dx`` and ``dy``                   ``getDX`` and ``getDY``
detailed route, ECO             ``-bottom_routing_layer`` and           the layers of
                                ``-top_routing_layer``                  ``set_routing_layers``
clock tree                      ``global_connect`` on do-not-touch      the tree cells unmarked while the
                                tree cells, which OpenROAD skips        supplies are connected
global-route overflow           the report's ``congestion:`` figures    usage less capacity of each edge in
                                checked against a message of the        the report, which both tools write;
                                layout tool, read in the stage          a comment line without them stops;
                                                                        the router's total checked against
                                                                        it by make with the layout tool
==============================  ======================================  ======================================

A first build of these changes connected the tree's supplies before its cells were marked, ahead of the
repair against the tree. Its clock-tree database differed from run 14's: with the tree cells on the
supply nets, the repair moved one cell off a sagging rail, and every later stage differed. The commit
keeps the connection where it was, after the repairs, and unmarks the tree cells around it.

Both releases rebuilt
---------------------

A clean clone of commit 07c5cb6, built with ``make gds views eco-gds eco-views THREADS=8``, took
8 min 56 s and gave the final files of both releases byte for byte those of run 14, so run 14's sign-off
(runs/r14-ttl-record.rst) and run 11's stand for this commit:

====================  ====================================================================  =======
file                  SHA-256, run 15                                                       run 14
====================  ====================================================================  =======
release 1.0 DEF       ``e94aecc7fe8daa227132189d22e0402e543956a3fe13e4ca733a092a05d17534``  equal
release 1.0 netlist   ``29aede94f1f12701d9a63edadf1d3c9ab76401a78c10d4a123a8d35de8d7c25f``  equal
release 1.0 SPEF      ``a847bbfee5816bd185157b2514f5acfb8537da79bbe2e87977c237ba6b156c53``  equal
release 1.0 database  ``97b2bdf185e5b322ece9ee3796cda3fa3fcdee4afc82c6c5726f623aa4c65184``  equal
release 1.1 DEF       ``cbdafca4ad66070a26f22bbdaffc0ff7919301e80e79f353dd70ef695f4d5abc``  equal
release 1.1 netlist   ``6fea38f1245857c7d3de10e44ca917d96b2a14f26cdf96d71ad343518cff1415``  equal
release 1.1 SPEF      ``b1b499d748782554b3be6b84b34c4901730af2a05817ccc0ac209f4c061eb09a``  equal
release 1.1 database  ``7e2a461c609a830b2ba4241bef52e6be79b837cec93fb46afd1e9a61ebcb1149``  equal
====================  ====================================================================  =======

Commit 07c5cb6 had dropped the check of the overflow figure against the router's own total, with the
message it read. Commit e00b3a4 restores it outside the layout scripts: the stage keeps the final route's
printed output in ``reports/global_route.final_route.log``, and make compares the router's total in it
with the figure, through a script in the tools folder, which passed at 7 tracks on both. The comparison failed on a figure of 6 tracks, on an empty figure file and on a
missing log. With that commit the global-route stage ran again on the same build, gave the same DEF,
and left every later stage and both releases' final files as above.

Every intermediate DEF of release 1.0, from the floorplan to the route, was also equal to that of a build
of the previous commit on the same machine. The overflow read from the congestion report is still
``global_route: overflow 7 tracks``. ``make handoff HANDOFF_FROM=build/iprs`` on this build gave release
1.0's hand-off files with the sums that run 14 recorded, but for the GDS, whose headers carry date
stamps. ``make handoff`` gave release 1.1's, for a later build to compare with:

.. code-block:: text

    a6f7fdb256baa61cc41cb27d26980b3776c4c8320aa117b07fb59458ac287a9e  func.sdc
    5331257d474543d331ed3c056565a3cce7f4eb18d66564d05bcd619f631ed4ef  iprs.lef
    b1b499d748782554b3be6b84b34c4901730af2a05817ccc0ac209f4c061eb09a  iprs.spef
    6fea38f1245857c7d3de10e44ca917d96b2a14f26cdf96d71ad343518cff1415  iprs.v
    152cda0c9220c96039251280ce14abd37dd1d4fc2970a7fc9a6b89bd945dbd55  iprs_ff.lib
    867e21e816c041bd1c7cbac5f81095f8dd149715a62c7194a1c43d8e3ca9b9c8  iprs_pg.v
    f52d7ba65299194bd0cb1576bc81abf6ac35e4fab81cbfd598da2213050e783f  iprs_ss.lib
    f1df39889b3dd85f3e55f5cd5480315c0b58103bc4a55d4523d11fb18a0a3501  iprs_tt.lib
    c70cf47a908e773fec7c3624a92c48445b886ced7e3d4b6d964bb485a638c2db  shift.sdc

OpenROAD on the changed steps
-----------------------------

OpenROAD cannot read the layout tool's databases, so each saved stage was taken into OpenROAD through its
DEF. A short script read the platform's LEF files and the DEF and wrote an OpenROAD database. It also set
again the two global connection rules of the floorplan, which a DEF does not hold. The unchanged stage
scripts then ran in OpenROAD 26Q2 with ``IPRS_BUILD`` pointing at that folder:

.. code-block:: text

    TRIAL_DEF=build/iprs/stitch/stitch.def TRIAL_ODB=$TRIAL/stitch/stitch.odb openroad -exit convert.tcl
    IPRS_BUILD=$TRIAL IPRS_THREADS=8 openroad -exit -no_splash flow/detail_place.tcl

=============================  =====================  ==========================================================
step                           input                  result in OpenROAD
=============================  =====================  ==========================================================
detailed placement             release 1.0's saved    exit 0 in 260 s (14 s in the layout tool):
(``flow/detail_place.tcl``)    scan-stitched          ``place: wns 0.0 ps, tns 0.0 ps, instances 81849,
                               database               utilization 49.4%, slvt 6.4%``
clock tree                     release 1.0's saved    ran through the trunk, the region taps, the trunk rule,
(``flow/cts.tcl``)             placed database        the leaf balance and the SRAM taps, and was stopped in
                                                      the tap balance after 3 h 10 min (234 s for the whole
                                                      stage in the layout tool)
insertion check                release 1.0's saved    exit 1 in 172 s: tree, both port skew items and
(``check_insertion.tcl``)      clock-tree database,   insertion at FF pass, insertion at SS fails
                               as DEF
=============================  =====================  ==========================================================

The layout tool gave ``place: wns 0.0 ps, tns 0.0 ps, instances 81471, utilization 49.2%, slvt 12.0%`` on
the same input. The two repairs differ, and nothing of OpenROAD's result is used.

The clock-tree stage finished its leaf balance in OpenROAD after about an hour, with both of the stage's
first two timing-pin lookups run for each of the 1,398 leaves and their candidate cells, and its SRAM taps
after about 1 h 50 min more:

.. code-block:: text

    cts: 1398 leaves aimed at 41.7 ps slow, 19.3 ps fast below the tap, median miss 2.4 ps, worst 15.9 ps
    cts: mean register latency 357.6 ps, SRAM clock target 307.6 ps
    cts: sram_clock_tap_0 on clock_trunk_2_2_3_out, 41.4 ps off the target
    cts: sram_clock_tap_1 on clock_trunk_2_1_3_out, 42.9 ps off the target
    cts: sram_clock_tap_2 on clock_trunk_4_1_1_out, 17.2 ps off the target
    cts: sram_clock_tap_3 on clock_trunk_root_out, 61.5 ps off the target

The SRAM taps estimate the parasitics and read arrivals up to 25 times for each facing pair, in two
rounds. In a separate OpenROAD session on the same database, with four threads, ``estimate_parasitics
-placement`` took 10 s to 15 s and the first arrival read after it 47 s to 51 s, nearly all of it in the
timer's full delay update. The tap balance then began. Its loop swaps a cell, reads the tap's slew
through the stage's third timing-pin lookup, and then reads the arrivals of the tap's leaves. When the run
was stopped after 3 h 10 min, the timer was in such an arrival read (a stack sample showed a full delay
update under ``get_property`` of a pin arrival), so the third lookup had run. The balance tries 24 cells at each of 89 taps, and had
not finished after 21 min; the time it would need was not measured. The repairs against the tree, and
the supply connection around the do-not-touch marks, did not run in OpenROAD within the stage. That
connection was seen to work in OpenROAD on its own: on the saved placed database, a new buffer marked
do-not-touch was skipped by ``global_connect`` (``ODB-0383``), and was connected to ``VDD`` and ``VSS`` when
it was unmarked around the call, after which it was marked again.

The insertion check ran to its end in OpenROAD and printed its five items:

.. code-block:: text

    PASS tree             24031 clock sinks, 0 of them without a buffer in front, 8 of 8 SRAM clock pins reached
    FAIL insertion/slow   max 391.3 ps at g_slice[1].u_chain.inner_l2_6_n[50]$_DFF_P_, mean 367.7 ps over 24023 registers and 8 SRAM clock pins, limit 350 ps
    PASS port_skew/slow   4311 port registers from 335.8 to 389.9 ps, at most 32.0 ps from the register mean 367.8 ps, limit 45.5 ps
    PASS insertion/fast   max 297.3 ps at g_slice[0].u_chain.outer_l3_6_n[226]$_DFF_P_, mean 280.9 ps over 24023 registers and 8 SRAM clock pins, limit 350 ps
    PASS port_skew/fast   4311 port registers from 254.1 to 294.9 ps, at most 26.8 ps from the register mean 281.0 ps, limit 45.5 ps

The layout tool gives the same figures on the same DEF (391.4 ps at SS), and 282.1 ps at SS and 184.6 ps
at FF on the database. The difference is the clock wires' estimated RC. A database carries the clock
layers that the flow set (M6 and M7), and the layout tool estimates the clock nets on them. A DEF carries
none, and the estimate then takes the platform's single clock wire RC, about four times the M6 and M7
resistance. The layout tool, given the layers on the DEF with ``set_routing_layers``, gave the
database's clock arrivals along a reported path to the tenth of a picosecond. OpenROAD gave 390.7 ps at SS
even on a database written after ``set_routing_layers`` with the flow's layers, so its placement estimate
takes the platform's clock wire RC whatever the layers. The
check sets neither, so its insertion figure depends on the tool and on the input format. This is open.
The project's own checks read the final database in the layout tool, which gives the figures of run 14.

The unmatched-constraint check of ``read_constraints`` was seen to stop both tools on an SDC that names
a port the design does not have (``bad.sdc: 1 constraints match nothing``), and to pass both on
``constraints/func.sdc``.

Also seen on OpenROAD
---------------------

The floorplan stage, run in OpenROAD from the synthesized netlist, stopped at its grid check after
170 s. OpenROAD's pdngen inserted none of the single-cut stacks from the M2 rails to the M7 straps
(``PDN-0110 No via inserted between M2 and M7``, printed 1,001 times before its message limit), and
``check_power_grid`` then failed (``PSM-0069 Check connectivity failed on VDD``). The ``pd_*`` pins that
``place_pins`` chose also fell differently (x 38.22 to 153.18 um, against 30.88 to 145.79 um). Neither
is a command of the layout tool, and neither was examined further. The grid, and with it the whole
flow, therefore does not yet build on OpenROAD.

Not done
--------

* The clock-tree stage did not run to its end in OpenROAD, as above.
* No stage but the floorplan, detailed placement and the clock tree was run in OpenROAD on this design,
  and no OpenROAD result was compared with the layout tool's beyond the lines above.
* The global route's parse of OpenROAD's congestion report, which writes ``overflow:`` where the layout
  tool writes ``congestion:`` after the same capacity and usage, was not run on this design, and its
  stop on a comment line without capacity and usage was not seen.
* No sign-off ran: the final files of both releases are those of run 14.
