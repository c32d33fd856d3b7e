Run 3: first routed layout and the first whole sign-off
=======================================================

Commit c85ea96 built to GDS with ``make gds`` (8 threads), then ``signoff run signoff/iprs.toml`` with the
configuration of commit b2c7727 (final DEF and GDS, seven-metal LEF, bump feed points). The layout is the
first through the clock tree, routing and the GDS merge.

Flow figures
------------

====================================  ===============================
figure                                value
====================================  ===============================
instances after routing and filler    94,005 (filler cells excluded)
utilization                           50.3%
global-route overflow                 71 tracks (adjusted capacity)
router violations                     34
hold delay cells                      17,886
insertion delay, SS / FF              288.5 / 189.4 ps
SRAM clock ahead of the registers     45 to 55 ps at SS, 16 to 31 at FF
port registers from the mean, SS/FF   15.9 / 21.8 ps
hold buffers on SRAM input nets       0
====================================  ===============================

Sign-off
--------

Every miss is listed in signoff/pending with its figure and cause.

===========  =======  ==============================================================================
check        result   figures or lines
===========  =======  ==============================================================================
slack        pass     func setup +39.4 ps at SS, hold +20.7 ps at SS and +8.6 ps at FF; shift setup
                      +4.518 ns
bench        pass     10 runs, latency 11, 1126.5 Gb/s, 2200.2 Mpps
gatesim      pass     20 runs on the synthesized and the final netlist, random starts and all ones
coverage     pass     lines 595 of 595, branches 177 of 177
mutants      pass     28 of 30 overall, 20 of 20 in control logic
equiv        pass     final netlist against the synthesized one, scan_en held at 0
crossings    pass
structure    pass     18 listed constant outputs (the vector's zero bits)
drc          pass     78,898 markers in 12 rules that stock blocks break too, not judged
lvs          pass     SRAM taken as its LEF pins (no layout in the kit)
grid         pass
placement    pass
macros       pass
power        pass     154 mW at TT on the workload
rtl          error    ``read_slang: yosys exited with -9``: killed for memory while the mutant proof
                      (25 GB) ran beside it
routing      error    ``[ERROR DRT-0233] V9 does not have any vias``: the seven-metal LEF kept V9
                      and the pad layer after their vias to M9 were removed
electrical   fail     ``slew/func/SS: 22 pins over; worst rebuffer159/A 0.3436 ns (at most 0.32)``,
                      the same in shift
ir           fail     ``drop/VSS: 31.669 % (at most 3), 222 mV at
                      u_delay_line.g_bank[0].g_lane[0].u_sram.u_macro``; VDD not analysed:
                      ``power.sources: ['M7', 122.58, 176.08] lies on no wire of VDD``
===========  =======  ==============================================================================

Diagnosis and fixes
-------------------

* Routing check: V9 and the pad layer stand on M9, so the seven-metal set-up now drops them too
  (commit 6133121).
* Router violations: 30 overlapping V6 cuts where two grid vias landed on a narrow M7 strap beside a
  macro keep-out, and 4 M4 spacing errors where the two macro rows touched. The macros now sit on the
  M4 track grid, the rows stand 2.16 um apart and every keep-out edge clears the straps (commit 2552d0e):
  0 violations in a run to GDS of that commit, overflow 71 to 34 tracks.
* Hold cells: neighbouring flip-flops of a chain sat on different gated clock branches. Chains ordered
  by clock net cut the shift-path hold buffers at global route from about 6,500 to 126, and the total
  from 17,886 to about 14,500. The rest lie on functional paths that cross gated branches about 60 ps
  apart, which the tree builder does not balance.
* Slew: 22 pins of two repair buffers exceed the kit's 320 ps at SS. Not yet repaired.
* IR drop: the average drop is 35 mV on VSS (5%) and the worst 222 mV at an SRAM. The grid is not yet
  fixed.
* rtl: a run of the check alone, with no mutant proof beside it, is still to be made.

Not checked in this run: the run was stopped while the clocks, sdc, constrained, exceptions, goals,
faults and record checks were still being judged (the audit of the 4,349 port registers went at about 70
a minute in each mode), so they have no verdict from it, and the run has no verdict line. The early run
on the placed DEF of the same flow passed sdc, constrained and exceptions. The misses above stand in
signoff/pending.
