Runs
====

Each run that decided something, with its record. WNS is the worst setup slack at SS (0.63 V, 100 C):
with ideal clocks up to placement, with extracted wires from run 3 on (runs 3, 5, 7 to 11 and 14 from
sign-off, runs 4, 6, 12 and 13 from the flow). Hold is the worst hold slack at FF, overflow the global-route
overflow against the adjusted capacity, DRC the router's violations, and area the design area that the
flow reports. Runs 12 to 14 are release 1.1, the ECO on release 1.0's final database, whose incremental
global route reports no overflow figure.

=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================
run    commit    stage reached        WNS (ps)  TNS (ps)    hold    overflow  DRC    instances    area (um2)  record
=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================
1      88277c2   detailed placement   +34.0     0           --      --        --     98,994       29,718      r01-trial-netlist.rst
2      d2535af   detailed placement   +76.4     0           --      --        --     77,438       26,488      r02-shorter-pipeline.rst
3      c85ea96   sign-off (whole)     +39.4     0           +8.6    71        34     94,005       27,571      r03-first-full-signoff.rst
4      1e12ad2   GDS                  +30.0     0           +9.7    90        0      91,884       27,530      r04-clean-routing.rst
5      8791695   sign-off (whole)     +32.4     0           +8.8    159       0      90,963       27,483      r05-power-feed.rst
6      4a8b626   sign-off (partial)   +24.6     0           +10.0   103       0      92,327       27,622      r06-m7-width.rst
7      3225c34   sign-off (whole)     +67.6     0           +9.3    27        0      91,054       27,574      r07-north-pins.rst
8      05d3766   GDS, sign-off        +53.9     0           +9.2    14        0      91,513       --          r08-rtl-elaboration.rst
                 (timing only)
9      fd42e52   sign-off (stopped)   +56.2     0           +7.7    7         0      86,041       27,362      r09-region-clock.rst
10     682fb0e   sign-off (whole),    +56.2     0           +7.7    7         0      86,041       27,362      r10-channel-bumps.rst
                 SIGNOFF PASS
11     e4871cf   release 1.0,         +56.2     0           +7.7    7         0      86,041       27,362      r11-release.rst
                 SIGNOFF PASS
12     c30b61c   ECO of release 1.1,  +44.2     0           +9.4    --        0      86,188       27,379      r12-ttl-eco.rst
                 sign-off (failed)
13     7a6f6ec   ECO, sign-off        +44.2     0           +9.4    --        0      86,188       27,379      r12-ttl-eco.rst
                 (timing, partial)
14     5e1a013   ECO, sign-off        +56.2     0           +8.0    --        0      86,188       27,379      r14-ttl-record.rst
                 (whole),
                 SIGNOFF PASS
15     07c5cb6   GDS of both          --        --          --      7         --     --           --          r15-openroad-commands.rst
                 releases, files
                 equal to run 14's
=====  ========  ===================  ========  ==========  ======  ========  =====  ===========  ==========  ===============================

runs/signoff.csv holds the main figures of run 10's whole sign-off (rows ``iprs``) and of run 14's
(rows ``iprs_ttl``), each written by ``make signoff SIGNOFF_FLAGS=--record``. The sign-off ``record``
check compares later runs of the same configuration with them; release 1.0 (run 11) matched each of its
18 figures, and the release sign-off of release 1.1 is to be compared with run 14's.

runs/handoff-views.rst reads the hand-off views of run 9 back against its final layout, and lists what
the seven-metal set-up script changes in the installed platform.

The record "Time of make ci" gives where the time of CI goes, before and after its parts
were run side by side.
