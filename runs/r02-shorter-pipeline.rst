Run 2: shorter pipeline, inverted carries, parse depth 96
=========================================================

Commit d2535af, ``make place`` with 8 threads. The pipeline ends at edge 10 (latency 11), registers
that feed only registers or muxes hold the complement, and ``PARSE_DEPTH`` is 96. Timing is at SS with
5% derates, 27 ps setup uncertainty, scan flip-flops and clock gates, and ideal clocks.

Before and after
----------------

=========================  ===================  ===================
figure                     run 1 (depth 112)    run 2 (depth 96)
=========================  ===================  ===================
latency                    13 cycles            11 cycles
synthesized cells          80,261               57,304
flip-flops                 30,051               24,023
inverters after synthesis  15,742               2,861
die                        220.7 x 286.2 um     207.6 x 269.2 um
placed instances           98,994               77,438
utilization after repair   47.9%                48.3%
worst setup slack          +34.0 ps             +76.4 ps
SLVT share at synthesis    8.0%                 5.3%
=========================  ===================  ===================

By unit, at depth 96:

=====================  =========  ======  ===========
unit                   instances  cells   flip-flops
=====================  =========  ======  ===========
``iprs_parse_chain``   2          31,618  12,702
``iprs_window``        2          8,501   1,568
``iprs_vector``        2          4,478   2,444
``iprs_ingress``       1          4,370   2,727
``iprs_egress``        1          4,285   3,153
``iprs_config``        1          2,807   638
``iprs_delay_line``    1          865     791
``iprs`` (top level)   1          301     0
``iprs_clock_gate``    59         71      0
``iprs_sram``          8          8       0
all                               57,304  24,023
=====================  =========  ======  ===========

The egress, delay line and vector units lost most of their inverters (egress 6,316 to 4,285 cells with
the same 3,153 flip-flops, delay line 2,923 to 865). The chain lost the two carry stages (18,088 to 12,702
flip-flops for both slices).

Worst placed path
-----------------

The inner IPv4 checksum, from the inner Ethernet decision at edge 5 to the checksum part register at
edge 6::

   inner_eth_5[0]/QN (SDFHx1_ASAP7_75t_L)        71.9
   rebuffer6201/Y (BUFx6f_ASAP7_75t_SL)         100.7
   _24068_/Y (OA21x2_ASAP7_75t_SL)  fanout 32   227.1
   _24656_ ... _24670_ (FAx1_ASAP7_75t_L x 6)   768.3
   inner_checksum_part_6[7]/D                   768.3   slack 76.4 (MET)

Result
------

The placed design holds 77,438 instances, still 1.55 times the plan's 50,000. The remainder is function:
24,000 flip-flops (the plan's own budget) and 33,000 other cells, of which the two windows' 8:1 steering
takes 6,900 and the chains' realignment muxes and checksum trees most of the rest. Every parse depth from
96 to 128 gives more than 50,000, so 96 stands. Timing at placement has 76 ps of room before the clock
tree. The bench passes every run at latency 11 (sign-off ``design,bench`` on this commit).

Not checked in this run: the clock tree, routing, hold, and the shift mode's timing.
