Run 1: trial netlist
====================

Commit 88277c2, ``make place`` with 8 threads, then the synthesis script alone at ``PARSE_DEPTH`` 96 and
128. Latency was L = 12 (13 cycles). Timing is at SS with 5% derates, 27 ps setup uncertainty, scan
flip-flops and clock gates, and ideal clocks.

Counts by unit
--------------

Synthesis at ``PARSE_DEPTH`` 112, from ``build/iprs/synth/counts.txt``. The counts of a unit with several
instances cover all of them.

=====================  =========  ======  ===========
unit                   instances  cells   flip-flops
=====================  =========  ======  ===========
``iprs_parse_chain``   2          41,882  18,088
``iprs_egress``        1          6,316   3,153
``iprs`` (top level)   1          6,032   0
``iprs_window``        2          10,461  1,824
``iprs_vector``        2          5,276   2,604
``iprs_ingress``       1          4,381   2,759
``iprs_delay_line``    1          2,923   985
``iprs_config``        1          2,907   638
``iprs_clock_gate``    69         75      0
``iprs_sram``          8          8       0
all                               80,261  30,051
=====================  =========  ======  ===========

=================  ======  ===========  ========================
``PARSE_DEPTH``    cells   flip-flops   cell area with macros
=================  ======  ===========  ========================
96                 73,916  28,851       25,078 um2
112                80,261  30,051       26,053 um2
128                85,178  31,019       26,866 um2
=================  ======  ===========  ========================

Placement at 112
----------------

=========================  ==========  ============  ===================
stage                      instances   utilization   worst setup slack
=========================  ==========  ============  ===================
floorplan (220.7 x 286.2)  86,757      42.8%         met
scan swap                  86,757      46.3%         met
global placement           94,595      47.3%         met
scan stitching (32 x 940)  94,563      47.3%         met
detailed placement         98,994      47.9%         +34.0 ps
=========================  ==========  ============  ===================

The worst placed path runs inside slice 0's chain, from the L4 shift select to the tunnel window::

   l4_shift_4[17]/QN (SDFHx1_ASAP7_75t_L)      63.3
   _22816_/Y (INVx2_ASAP7_75t_SL)  fanout 19  162.8
   rebuffer8464/Y (BUFx3_ASAP7_75t_SL)         207.1
   ...
   tunnel_window_5_n[23]/D                    819.5   slack 34.0 (MET)

Diagnosis
---------

Timing is met at placement, but the block holds about 99,000 placed instances against the plan's 50,000.
Three causes were found in the netlist.

* 15,742 of the 80,261 cells are inverters. Every scan flip-flop of the kit has only an inverted output, so
  each register read as true costs one. The parse chain stores its carried fields inverted on alternate
  stages and has few; egress, vector, delay line and ingress have one for nearly every flip-flop.
* The chains finish their work at edge 8. Edges 9 and 10 only carry the finished vector, about 3,600
  flip-flops of pure delay in the two slices.
* ``PARSE_DEPTH`` 96 gives 6,345 fewer cells than 112, and every depth gives far more than 50,000 placed
  instances, so 96 is the value nearest the plan.

The rest is function: 30,000 flip-flops against the plan's 24,000, most of them vector fields that must
be carried from the stage that finds them to the output.

Fix
---

The next run shortens the pipeline to L = 10 (latency 11, SRAM read at edge 9, write-to-read distance 7),
stores carried registers inverted where that saves an inverter, and sets ``PARSE_DEPTH`` to 96.

Not checked in this run: the clock tree, routing, hold, and the shift mode's timing.
