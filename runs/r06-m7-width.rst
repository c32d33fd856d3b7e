Run 6: M7 straps within the width rule, pads fed at their strap crossings
=========================================================================

Commit 4a8b626, built to GDS with ``make gds`` (8 threads) from the same synthesized netlist as run 5. It
answers the one real miss of run 5's whole sign-off, the M7 strap width, and was signed off again for the
checks that the change can move.

Before and after
----------------

====================================  ====================  ====================
figure                                run 5                 run 6
====================================  ====================  ====================
M7 strap width                        0.768 um              0.64 um
M7 track share (own check)            28.2%                 24.4%
feed points VDD / VSS                 59 / 68               139 / 164
global-route overflow (adjusted)      159 tracks            103 tracks
router violations                     0                     0
instances after routing               90,963                92,327
setup WNS at SS, extracted (flow)     +13.2 ps              +24.6 ps
hold WNS at FF, extracted (flow)      +10.0 ps              +10.0 ps
insertion delay SS / FF (flow)        289.7 / 186.1 ps      288.5 / 189.6 ps
SRAM clock ahead at SS (flow)         48 to 65 ps           50 to 56 ps
====================================  ====================  ====================

Diagnosis
---------

Sign-off's DRC of run 5 reported 60 markers of M7.W.2: the kit allows an M7 line at most 0.64 um wide,
and the straps were 0.768 um. At 0.64 um, the project's reproduction of the IR analysis on a trial layout
read 20.3 mV on VSS and 40.4 mV on VDD, with the drop high in a band between the VDD bump rows at 84 and
134 um. The analysis feeds the grid through a small square at each feed point, and a point at a pad's
centre reaches only the grid nodes that happen to lie inside that square; with the feed square as wide as
the strap (as sign-off draws it) VDD read 23.1 mV. A pad joins every strap of its rail that runs under
it, so the feed points were moved to the crossings of the rail's M6 and M7 straps under each pad, where
the grid has its nodes: on the same trial layout VDD read 15.7 mV and VSS 17.0 mV. A trial with the M7
straps at 0.64 um on a 5.4 um pitch took 29.9% of the M7 tracks, too close to the 30% limit, and was
dropped.

Changes
-------

* M7 straps 0.64 um wide, on the same 6.48 um pitch per rail.
* Feed points at every crossing of the rail's M6 and M7 straps under each pad; the floorplan stage stops
  if a bump has none.

Sign-off on this layout
-----------------------

``signoff run signoff/iprs.toml --only lock,rebuilt,drc,ir,grid,routing,electrical,slack -j 4`` on the
final layout: SIGNOFF PARTIAL, 8 passed, nothing failed.

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           pass in both modes at SS, TT and FF: setup +45.1 ps (func, SS), hold +30.3 ps at SS and
                +9.5 ps at FF; shift setup +4.501 ns
electrical      pass: no slew or capacitance miss in either mode at any corner
ir              pass: VDD 16.2 mV (2.31%), VSS 17.2 mV (2.46%) against 3%, fed at 139 and 164 points
grid            pass: both rails fed and connected, no supply pin on a wrong net
drc             pass: no judged marker on the 114 windows that the deck drew of 567; M7.W.2 is gone
routing         pass: no open, short or rule violation, no net above M7
lock, rebuilt   pass
==============  ==========================================================================================

Excerpt of the sign-off log (long lines cut at 104 characters)::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 1146 s
    PASS  electrical   13 of 13 items passed, 2166 s
    PASS  slack        36 of 36 items passed, 2168 s
    PASS  ir           2 of 2 items passed, 2565 s
    PASS  routing      6 of 6 items passed, 3452 s
    PASS  drc          3 of 3 items passed, 4243 s
    SIGNOFF PARTIAL iprs (not signed off): 8 passed; not run: design, bench, coverage, mutants, gatesim, siz

The project's own checks on the final layout passed: utilization 46.1% and aspect 1.298, macro band, pin
sides, layers and 32 chains, SLVT 12.4% of 86,203 cells, M6 17.7% and M7 24.4% of the tracks, no shape on
M8, M9, V7 or V8, insertion 290.3 ps at SS and 187.8 ps at FF with the port registers within 19.3 ps of
the mean, the scan shift through all 32 chains of the final netlist, the four-state reset check with 12
reset cycles on the synthesized and placed netlists, and ``make equivalence-final``: the final netlist is
equivalent to the RTL (exit 0, ``scan_en`` held at 0).

What failed or went unchecked
-----------------------------

* No whole sign-off has run on this layout. The checks that the M7 width and the feed points cannot move
  (the RTL, bench, coverage, mutants and gate-level checks, and the netlist checks) stand as run 5 left
  them; placement, macros, lvs, power, parasitics, corners, clocks, sdc, constrained, exceptions,
  crossings, equiv, structure and size were not rerun on it.
* The sign-off rtl check cannot elaborate the RTL within the machine's memory (pending, ``tool:``).
* Global-route overflow of 103 tracks against the adjusted capacity; the router finishes clean.
