Runs
====

Each run that decided something, with its record. Timing is the worst setup slack at SS (0.63 V, 100 C),
with ideal clocks before the clock tree. Hold, overflow and DRC are given from the stages that measure
them.

=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================
run    commit    stage reached        WNS (ps)  TNS (ps)    hold    overflow  DRC    instances    area (um2)  record
=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================
1      88277c2   detailed placement   +34.0     0           --      --        --     98,994       29,718      r01-trial-netlist.rst
2      d2535af   detailed placement   +76.4     0           --      --        --     77,438       26,488      r02-shorter-pipeline.rst
=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================
