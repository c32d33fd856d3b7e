Runs 12 and 13: the TTL expired flag as an ECO (release 1.1)
=============================================================

Run 12 is the recorded whole sign-off of commit c30b61c, built from a clean clone with ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It builds release 1.0's final database from the sources,
makes the ECO of release 1.1 on it (``flow/eco.tcl``) and takes the ECO's layout through the whole
sign-off of ``signoff/iprs_ttl.toml``. It failed the parasitics check on the nets of the new flip-flops,
whose names the ECO wrote without the database's escaped brackets, so make stopped before the project's
own checks, and its figures were not recorded in the repository. Commit 7a6f6ec mends the names. Run 13 is that commit's
ECO, built in the working build, with the project's own checks on its layout and the sign-off's timing
group run again on it with ``--only``. Run 14 (runs/r14-ttl-record.rst) is the recorded whole sign-off
that follows.

Release 1.0 rebuilt
-------------------

The clean build of run 12 gave release 1.0's final DEF, netlist, SPEF and database byte for byte
(SHA-256 equal to run 11's files), so release 1.0's SIGNOFF PASS of run 11 stands for it. Its hand-off
files are also those of run 11, but for the GDS headers' date stamps.

====================  ====================================================================
file                  SHA-256, runs 11 and 12
====================  ====================================================================
``final/iprs.def``    ``e94aecc7fe8daa227132189d22e0402e543956a3fe13e4ca733a092a05d17534``
``final/iprs.v``      ``29aede94f1f12701d9a63edadf1d3c9ab76401a78c10d4a123a8d35de8d7c25f``
``final/iprs.spef``   ``a847bbfee5816bd185157b2514f5acfb8537da79bbe2e87977c237ba6b156c53``
``final/iprs.odb``    ``97b2bdf185e5b322ece9ee3796cda3fa3fcdee4afc82c6c5726f623aa4c65184``
====================  ====================================================================

The ECO
-------

The patched synthesis kept all 24,031 rows of release 1.0's register list (24,023 registers and 8
unused ones removed) and added the 14 flag registers. Their cones hold 101 gates, and they reach two
output ports, ``hv0_data[13]`` and ``hv1_data[13]``, which release 1.0 ties low behind their port
buffers. The ECO stage read release 1.0's final database and wrote the routed one in 23 s (run 12)::

    eco: 86041 start cells, 149 added, 2 removed, 0 resized, 0 moved
    eco: 14 flip-flops, 101 gates, 6 scan buffers, 28 scan delay cells, 2 ports re-driven
    eco: 275 nets routed again, drc 0
    eco: chain lengths before 750 to 751, after 751 to 752
    removed _11046__16990 TIELOx1_ASAP7_75t_L
    removed _11037__16987 TIELOx1_ASAP7_75t_L

Release 1.0 has no spare cells, so this is an all-layer ECO that keeps the placement: every start cell was
locked while the new ones were legalized, and none moved. Each flag flip-flop joined the leaf net of the
nearest register behind a copy of its own clock gate, 1.1 to 8.0 um away for the chain and egress
registers and 21 to 25 um for the two vector-stage registers, whose gate copies have sparse leaves. The
shortest chains took the new flip-flops: the nine chains of 750 first, then five of the 751, so 27 chains
hold 751 and five hold 752. Three flip-flops lie 85 to 182 um from their place in a short chain and got a
buffer each way.

Trials of the ECO stage before commit c30b61c mended what the sign-off's timing showed on them:

* With bare scan links, the new flip-flops' scan inputs and those of their chain successors missed hold at
  FF by up to 5.8 ps in ``func``, where the flow's own timer read +5.2 ps: a new flip-flop hangs on another
  gate copy than its chain neighbours. Each of the 28 new links now ends in an ``HB3xp67`` delay cell.
* With no buffer on the far links, the 182 um link broke the slew limit (408 ps against 320), and a far
  flip-flop's scan enable taken from its chain predecessor reached 326 ps. Far links now get a buffer at
  each driving end, and each flip-flop takes its scan enable from its clock neighbour.

The names
---------

Run 12's parasitics check found 60 of 85,139 loaded nets without parasitics at each corner, every one a
net on a pin of a new flip-flop (``eco_net_0`` to ``eco_net_17``, the leaf nets that took them, their scan
links and scan enables). The database holds the start registers' names with escaped brackets
(``g_slice\[0\].u_chain.outer_l3_8_n\[112\]$_DFF_P_``), and the ECO created the new ones without
(``g_slice[0].u_chain.ttl_expired_4_n$_DFF_P_``), so the netlist written from the database and the
parasitics extracted from it named them differently. Commit 7a6f6ec creates them with escaped brackets.
Its ECO gives the same cells in the same places with the same wiring: the two final DEFs are equal line for
line once the escapes are dropped, but for the order of the 14 renamed instances. Run 12's checks that read
only the layout's shapes therefore stand for run 13 (placement, macros, grid, routing, power, IR, DRC and
LVS). Run 13 began to run the checks that read names again, and run 14 ran every check on the mended
ECO.

==========================================  ===============================  ===============================
item                                        run 12 (commit c30b61c)          runs 13 and 14 (7a6f6ec, 5e1a013)
==========================================  ===============================  ===============================
brackets in the new flip-flops' names       bare (``g_slice[0]...``)         escaped (``g_slice\[0\]...``)
nets without parasitics, each corner        60 of 85,139                     0
sign-off parasitics check                   FAIL                             PASS, 3 of 3 items
==========================================  ===============================  ===============================

Run 13
------

On the ECO of commit 7a6f6ec, ``make eco-checks`` passed every part: the layout check (9 of 9 items, 32
chains of 751 to 752 flip-flops, 24,037 scan flip-flops), SLVT 14.9%, grid tracks M6 14.8% and M7 24.4%,
80,064 placed cells within the specification's tolerance, no shape on the dropped layers, insertion delay
282.2 ps at SS and 184.8 ps at FF, scan shift through all 32 chains, the four-state reset, and the
equivalence of the final netlist with the patched synthesis.

``signoff run signoff/iprs_ttl.toml --only timing -j 4`` then passed parasitics (3 of 3 items, where run
12 had failed), electrical, slack (36 of 36) and corners on the ECO's layout. Its clocks, sdc,
constrained and exceptions checks and a second ``--only`` run of the logic and simulation groups were
still running when the working build was lost with the machine that held it, so those verdicts and the
reports are not on record. Run 14 ran every check again.

The flow's own final report on the ECO's layout read a slow-corner setup WNS of +44.2 ps and a
fast-corner hold WNS of +9.4 ps, against +44.1 ps and +9.4 ps for release 1.0, with no slew violation.
An earlier ECO trial (before the delay cells on the scan links) timed by the sign-off read +56.2 ps setup
and +15.6 ps hold at SS, and +4.8 ps hold at FF, where the worst path ran from one flag register to the
next (``ttl_expired_6_n`` to ``ttl_expired_7``).
