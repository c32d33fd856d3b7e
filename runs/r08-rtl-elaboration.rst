Run 8: sources that the rtl check can elaborate
===============================================

Commit 05d3766, built with ``make final THREADS=8`` and ``make gds`` in the working copy. Run 7's
sign-off left the rtl check open: its reader, which elaborates the sources to gates without
optimisation, was killed for memory or reached its time-out. The cause was in the RTL, and this run
changes the RTL after freeze for that reason. It also places the netlist in the frozen outline.

Diagnosis
---------

``iprs_realign`` decoded its base-3 digit selects as ``32'(shift[...]) / power(j) % 3 == v``. On a signal
that is a 32-bit divider and a 32-bit modulo for every select bit. Elaborated alone with the reader's
steps (``read_slang``, ``proc``, ``wreduce``, ``alumacc``, ``techmap``), each realigner of a slice gave:

===============================  ===============  ==============  ===============
instance                         old decode       new decode      parameters
===============================  ===============  ==============  ===============
``u_l4_align``                   5,500,880        13,544          8 copies, 5 bits
``u_inner_align``                2,576,500        2,335           15 copies, 1 bit
``u_tunnel_align``               695,040          9,123           1 copy, 5 bits
``u_inner_l4_pick``              689,760          3,524           1 copy, 4 bits
``u_l3_align``                   521,748          6,967           1 copy, 3 bits
===============================  ===============  ==============  ===============

The old ``u_l4_align`` took 4 min 10 s and 11.3 GB on its own. The design holds two of each, so the
realigners alone came to about 20 million cells (the sum of the table, not a measured run). The new decode compares the shift with each of its values
(a one-hot decode) and ORs the values whose digit is ``v``, a constant mask per select.

With that mended, the check ran to its end and failed on one cell type::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The delay line kept its marker stages in unpacked arrays, ``marker`` and ``marker_n``, each element
written from its own gated clock. The reader makes such an array a memory, which no Liberty file
describes. The arrays are now packed and elaborate as 384 flip-flops each, as synthesis already built
them. The same memory had kept the mutation check's prover from judging mutants that reach it.

``make elaboration-size`` (scripts/elaboration_size.sh) measures each module's own cells after the
reader's steps. No division, modulo or multiplier remains; the only shifts are four ``$shl`` cells in the
ingress. The largest modules:

=======================================  ===========
module (own cells, without submodules)   cells
=======================================  ===========
whole design                             206,946
``g_slice[n].u_chain``                   17,119 each
``g_window[0].u_window``                 16,324
``g_window[1].u_window``                 16,261
``g_slice[n].u_chain.u_l4_align``        13,544 each
``u_ingress``                            11,875
``u_egress``                             9,557
``g_slice[n].u_chain.u_tunnel_align``    9,123 each
``u_config``                             7,103
``g_slice[n].u_chain.u_l3_align``        6,967 each
``u_delay_line``                         5,471
=======================================  ===========

The whole elaboration takes 23 s and 0.3 GB.

Outline
-------

The floorplan sized the core from the netlist's area at 46% utilization. The new netlist is slightly
larger, and the die came out 208.116 um wide (55,967 um2), over the frozen outline's 207.63 um and the
die area goal of 55,836 um2. The floorplan now takes the outline frozen at RTL freeze, 207.63 by
268.92 um, and the new netlist fills it to 46.3%.

Checks on the changed sources
-----------------------------

Each ran with ``signoff run ... --only`` and a folder of its own:

==============  ==========================================================================================
check           result
==============  ==========================================================================================
rtl             pass, 6 of 6, 255 s and 1.6 GB alone
bench           pass, 13 of 13: 1126.5 Gb/s, 2200.2 Mpps, latency 11
coverage        pass, 3 of 3
mutants         pass: 30 of 30 caught (3 others proved equivalent) and 20 of 20, 663 s and 1.7 GB; the
                prover now proves run 7's survivors 12 and 21 equivalent
==============  ==========================================================================================

A whole sign-off was started on this layout and stopped after 18 minutes, when the shell that ran it was
restarted. By then lock, rebuilt, size, design, structure, bench, equiv, crossings, rtl (526 s), grid,
coverage, placement and lvs had passed; the rest did not run to a verdict. The timing checks then ran
alone (``--only slack,electrical,clocks,corners,parasitics``): slack, electrical, corners and parasitics
passed, with setup +53.9 ps at SS and hold +30.0 ps at SS and +9.2 ps at FF in the functional mode. The
clocks check was stopped unfinished after an hour, when the layout was rebuilt for run 9.

Flow figures
------------

====================================  ====================  ====================
figure                                run 7                 run 8
====================================  ====================  ====================
die                                   207.63 x 268.92 um    207.63 x 268.92 um
utilization at the floorplan          46.1%                 46.3%
global-route overflow (adjusted)      27 tracks             14 tracks
router violations                     0                     0
instances after routing               91,054                91,513
hold delay cells                      14,056                14,028
setup WNS at SS, extracted (flow)     +53.2 ps              +43.2 ps
hold WNS at FF, extracted (flow)      +10.2 ps              +10.1 ps
SLVT share (flow)                     8.9%                  14.3%
insertion SS / FF (own check)         290.7 / 191.1 ps      284.9 / 188.4 ps
port registers from the mean          10.6 ps               14.5 ps (FF)
====================================  ====================  ====================

``make count-breakdown`` splits the 85,389 placed cells of run 8 by origin:

===========================================  ========  =======
origin                                       cells     share
===========================================  ========  =======
synthesized logic, parse chains              31,728    37.2%
synthesized logic, windows                   8,747     10.2%
synthesized logic, vector assembly           4,553     5.3%
synthesized logic, ingress                   4,433     5.2%
synthesized logic, egress                    4,281     5.0%
synthesized logic, configuration             2,878     3.4%
synthesized logic, delay line and top        1,184     1.4%
hold delay cells                             14,028    16.4%
repair buffers and restructured logic        9,767     11.4%
port buffers                                 2,853     3.3%
clock tree buffers                           937       1.1%
total                                        85,389
===========================================  ========  =======

What failed or went unchecked
-----------------------------

* The whole sign-off did not finish on this layout (see above); clocks, ir, drc, routing, gatesim and
  power were not judged on it.
* The SLVT share rose from 8.9% to 14.3%, still under the 25% limit; the paths that took it were not
  traced.
* Global-route overflow of 14 tracks and 14,028 hold delay cells remain.
