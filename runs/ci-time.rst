Time of make ci
===============

CI runs ``make ci`` from a clean clone at every landing, and should finish within 20 minutes. The last
CI log before this change, at commit 078ba3e, took 36 minutes with every part in a row. The parts now
run side by side, and ``make ci`` with this change on commit cfb1ebc took 13.2 minutes from a clean
build.

Where the time went
-------------------

The log of commit 078ba3e gives the parts below, read from its lines and from the time stamps of the
files in its build folder. Of the 1,267 s of the sources' sign-off, 1,222 s went to one step of the
mutant check, in which Yosys maps the mutated RTL to gates for a proof model. It ran on one core and
peaked at 31.9 GB. The model then could not be read (``$mem_v2`` of the delay line's marker array), so
no survivor was tried against it. Commit cfb1ebc replaced the divider and modulo in the realigners, and
the same step now takes 48 s and 616 MB. The sources' sign-off then takes 202 s, and the longest path
is placement followed by the early sign-off, which needs the placed DEF.

Nothing else ran twice. The stages rerun only on a changed stamp, synthesis runs once, and the
platform copy takes a second. The early sign-off converts the placed DEF into its own database in
about 10 s.

The change
----------

``make ci`` now calls ``make -j 4`` on four parts. The sources' checks start at once, beside the flow
through placement. Once ``place`` is done, the early sign-off, the equivalence of the placed netlist
with its damaged case, and the layout, scan and reset checks with their damaged cases run side by side.
Each part writes build/iprs/logs/ci_PART.log, which is printed whole when the part ends, and its wall
time goes to build/iprs/reports/times.txt. ``make ci-layout`` runs the same without the sources'
checks. Every check and every damaged case stays in CI, and no stage setting changed.

The parts' make calls check the same stage stamps at the same time, so a stamp's new hash now goes to
a temporary file named after its shell, and two calls can no longer remove each other's file.

Before and after
----------------

The 078ba3e column is the CI log. The cfb1ebc columns come from ``THREADS=8`` in build folder
/var/cache/h-ci-build, each from an empty build folder: the parts in a row by hand (the sources' time
taken from the other run), and ``bash .ci/run`` with the parts side by side. Three or four other jobs
shared the machine during both runs (load average up to 37 on 15 cores, median 22 during
``bash .ci/run``), so every cfb1ebc figure is longer than it would be on a quiet machine. The layout stages took 244 s there against 91 s
in the 078ba3e log.

=====================================  ==============  ==============  ===================
part                                   078ba3e,        cfb1ebc,        cfb1ebc, side by
                                       in a row        in a row        side (make ci)
=====================================  ==============  ==============  ===================
sign-off on the sources                1,267 s         202 s           202 s, from 0 s
flow through placement                 91 s            183 s           244 s, from 0 s
equivalence and its damaged case       45 + 283 s      42 + 311 s      365 s, from 244 s
early sign-off                         412 s           492 s           547 s, from 244 s
layout, scan and reset checks          about 55 s      79 s            132 s, from 244 s
total                                  2,160 s         about 1,310 s   793 s
=====================================  ==============  ==============  ===================

.. code-block:: text

    == ci sources, 202 s, exit 0
    PASS  mutants      2 of 2 items passed, 198 s
    == ci checks, 132 s, exit 0
    == ci equivalence, 365 s, exit 0
    == ci early, 547 s, exit 0

The processes of the side-by-side run together peaked at 7.9 GB, sampled every 5 s. The path through
placement and the early sign-off sets the time, so about 9 minutes are expected on a quiet machine
(91 s and 412 s in the 078ba3e log).

What stays slow
---------------

The early sign-off takes about 7 minutes on a quiet machine. Its timing runs take about 2 minutes side
by side, and its audit of each mode at SS then runs on one core for about 4 minutes. This is inside the
sign-off command and was not changed. The damaged equivalence case takes about 5 minutes, because the
checker searches long for a difference with registers left free. It runs beside the early sign-off and
adds nothing to the total.

The mutant check of this run caught 27 of 30 mutants over all modules, against 28 of 30 at 078ba3e,
with the bar at 85%. The new survivor lies in the realigner's one-hot select
(rtl/iprs_realign.sv, line 66). The check still cannot use its proof model, for the reason above.

The delay line's marker stages became packed arrays in the next commit, and the proof model is read since.
From then on the mutant check catches 30 of 30 and proves the other 3 equivalent, the realigner select
among them (run 8).

At commit e3aae47, with the clock gate copies in the flow, ``.ci/run`` took 11 min 27 s on a clean clone
and exited 0, while a whole sign-off ran beside it:

.. code-block:: text

    ci_sources 284 s exit 0
    ci_checks 120 s exit 0
    ci_equivalence 494 s exit 0
    ci_early 522 s exit 0

Release 1.1 adds two parts: the sources' checks of the ECO's configuration on the patched copy, and the
synthesis of the patched copy with its register comparison and its failing case. ``make ci`` now runs
``make -j 6``. At commit 5e1a013, ``.ci/run`` took 13 min 50 s on a clean clone and exited 0, while the
flow of run 14 ran beside it with eight threads:

.. code-block:: text

    == ci eco, 110 s, exit 0
    == ci sources, 464 s, exit 0
    == ci sources_eco, 471 s, exit 0
    == ci checks, 126 s, exit 0
    == ci equivalence, 467 s, exit 0
    == ci early, 471 s, exit 0

At commit 3aeee30, with the machine otherwise idle, ``.ci/run`` took 11 min 0 s on a clean clone and
exited 0:

.. code-block:: text

    == ci eco, 70 s, exit 0
    == ci sources, 284 s, exit 0
    == ci sources_eco, 284 s, exit 0
    == ci checks, 81 s, exit 0
    == ci equivalence, 400 s, exit 0
    == ci early, 449 s, exit 0

At commit 58d4c5e, ``.ci/run`` took 8 min 22 s on a clean clone with an empty home and exited 0, while
a layout run of about four threads went on beside it:

.. code-block:: text

    == ci eco, 49 s, exit 0
    == ci sources_eco, 229 s, exit 0
    == ci sources, 231 s, exit 0
    == ci checks, 89 s, exit 0
    == ci equivalence, 338 s, exit 0
    == ci early, 356 s, exit 0
