Run 4: macros on the track grid, chains by clock net, whole M6 straps
======================================================================

Commit 1e12ad2, built from a clean clone to GDS with ``make gds`` (8 threads). It takes the diagnosis of
run 3 into the floorplan, the scan stitching and the power grid, and drops V9 and the pad layer with M9.

Before and after
----------------

====================================  ====================  ====================
figure                                run 3                 run 4
====================================  ====================  ====================
die                                   207.63 x 269.19 um    207.63 x 268.92 um
router violations                     34                    0
global-route overflow (adjusted)      71 tracks             90 tracks
hold delay cells                      17,886                14,083
instances after routing               94,005                91,884
utilization                           50.3%                 50.2%
setup WNS at SS, extracted (flow)     +24.5 ps              +30.0 ps
hold WNS at FF, extracted (flow)      +9.2 ps               +9.7 ps
insertion delay SS / FF               288.5 / 189.4 ps      288.1 / 188.3 ps
SRAM clock ahead at SS                45 to 55 ps           46 to 51 ps
SLVT share                            6.3%                  11.6%
M6 / M7 track share of the grid       14.2% / 21.2%         17.6% / 21.6%
static IR drop, worst                 222 mV VSS            65 mV VSS, 35 mV VDD
====================================  ====================  ====================

The IR figures of run 3 are the sign-off command's; those of run 4 come from a reproduction of its
analysis in OpenROAD on the routed database (same power per instance, same feed points), since sign-off
has not yet run on this layout.

Changes
-------

* The SRAM band sits flush with the north edge on a core one row shorter (266.76 um), which puts every
  macro pin on an M4 track. The macro rows stand 2.16 um apart, and every keep-out edge that faces rows
  clears the power straps by 0.3 um. The router reaches every SRAM pin without rebuilt tracks.
* Chains are ordered by clock net, then by location, and cut into 32 of 750 or 751 flip-flops. Shift-path
  hold buffers at global route fell from about 6,500 to 126. The 14,083 delay cells that remain lie on
  functional paths from one gated branch to another, about 60 ps apart at FF, which the tree builder does
  not balance.
* The straps and rails are built first and the SRAM via stacks added over them, so M6 runs whole over the
  SRAM band. Feed points are written only where a strap of the rail runs under the pad.

Sign-off on this layout
-----------------------

``signoff run --only routing,electrical,ir,grid,placement,macros,slack -j 8`` was started on the final
layout of this run. Placement (taps included), grid and macros passed; the routing, electrical, ir and
slack checks had no verdict when the working session ended, so the misses of run 3 stand in the pending
list. The project's own checks on the final layout passed: insertion delay 295.1 ps at SS and 190.7 ps at
FF with the port registers within 19.9 ps of the mean, SLVT share 12.5% of 85,760 cells (taps and fill
aside), M6 17.6% and M7 21.6% of the tracks, no shape on M8, M9, V7 or V8 in the GDS, and the scan shift
through all 32 chains of the final netlist.

What failed or went unchecked
-----------------------------

Channel-mouth placement blockages took overflow to 34 tracks in a trial, but the rows under them lost
their taps and sign-off's tap rule failed (2.7% of rows beyond 30 um), so they were dropped again. The
overflow of 90 tracks lies in the window steering below the macro band; the router finishes it with no
violation. The IR drop is still three times the limit on VSS: the VSS bump array starts 50 um in from the
core, so the west SRAM column and the east strip are far from a pad. Sign-off checks on this layout are
in the pending list as run 3 left them.
