Paulownia-IPRS design review
============================

The plan was reviewed from the requirements and the plan alone, before design work began, for faults in
ordinary operation, at limits, on errors and on mode changes, and against the budgets. Each finding below
was shown with a failing case, and the plan was changed as stated. The last column names the test or run
that covers the finding and says whether it has run. The shorter pipeline that followed the first
synthesis was reviewed the same way, from the requirements, the plan and the specification alone, and its
findings are DR-10 to DR-12. A second reading of the plan and the requirements alone gave DR-12 again and
DR-13 to DR-16; for these the design as it stood was tested first and changed only where a case failed.
DR-17 comes from the sign-off's rtl check after freeze, and DR-18 to DR-23 from a reading of the clock
structure plan against the requirements before the structure was built. ECO-1 to ECO-5 come from a reading
of the plan for release 1.1 (the TTL expired flag as an ECO on release 1.0's routed database) against the
requirements and release 1.0, before the ECO was written, and ECO-6 from a reading of the ECO's make
rules after it was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 30

   * - id
     - severity
     - failing case
     - fix
     - test or run, and its state
   * - DR-1
     - serious
     - With the SRAM clock 60 ps late to cover the macros' 50 ps input hold, each of the 2,112 macro inputs
       would need about 118 ps from launch at FF, so two to five hold buffers each, and the read path
       would lose 60 ps.
     - The SRAM clock pins are clocked about 50 ps early, paid from write-path setup slack.
     - Run 3 (routed, sign-off): hold met at FF on every path, macro inputs included (worst hold +8.6 ps),
       0 hold buffers on the SRAM input nets, read paths inside the +39.4 ps setup slack at SS, SRAM clock
       pins 45 to 55 ps ahead of the registers at SS. Run 5 (whole sign-off): worst hold +8.8 ps at FF,
       0 hold buffers on the SRAM input nets, SRAM clock pins 48 to 65 ps ahead at SS; run 6: 0 hold
       buffers there, 50 to 56 ps ahead. Run 7 (whole sign-off): worst hold +9.3 ps at FF, 0 hold buffers
       on the SRAM input nets, SRAM clock pins 52 to 59 ps ahead at SS.
   * - DR-2
     - serious
     - A window carried through 14 edges gives 27,000 to 33,000 flip-flops, and the cells overfill a
       200 x 260 um outline at 46%.
     - Parallel candidate decoding, one realignment per layer, L = 12, about 24,000 flip-flops, outline
       fixed at freeze from the measured area.
     - Run 1: flip-flop and cell counts by unit at ``PARSE_DEPTH`` 96, 112 and 128. Run 2: the counts after
       the shorter pipeline. Both are recorded in runs/.
   * - DR-3
     - serious
     - With valid bits inside the clock-gated groups, a stage keeps its valid word after an idle cycle, the
       vectors repeat, and the synchronous reset cannot clear a gated valid bit.
     - Valid bits, counters, configuration and every flip-flop with a reset are clocked every cycle. Gates
       hold only payload flip-flops, enabled by the valid of the stage before.
     - Bench run ``test=long`` (long packets with idle cycles, vectors equal starts, each vector's start in
       that word's half). Run 3: the sign-off gate-level runs on the synthesized and final netlists from
       three random starts and all ones pass, and ``make reset-xcheck`` finds no unknown control output
       after reset on the synthesized and placed netlists. Run 5: gate-level runs pass again (20 of 20),
       and the four-state check, now with exactly 12 reset cycles, passes on the synthesized and placed
       netlists of runs 5 and 6. Run 7: gate-level runs 20 of 20 and the four-state check pass again.
   * - DR-4
     - serious
     - A packet shorter than its headers is parsed with the next packet's bytes, and no flag is set.
     - The packet length within the window comes from the end markers of the start word and the next word.
       Bytes past the end are zero, and a header that crosses it is flagged as truncated at the packet end.
     - Bench run ``test=truncation``: 64-byte packets cut inside each header type, in both halves.
   * - DR-5
     - serious
     - A reset in mid-packet leaves the buffer writer with a packet that never ends, lets out the tail of a
       packet whose head was discarded, and ignores the word in the first cycle after reset.
     - ``agg_valid`` qualified by ``rst_n``, the reset travels with the data, a closing word for an open
       packet, discard until a start with the markers below it cleared.
     - Bench run ``test=reset``: reset in mid-packet with short and jumbo packets, reset between packets,
       a start word in the first cycle after reset.
   * - DR-6
     - serious
     - Latency counted from the capture edge allowed 21 cycles port to port.
     - Latency is counted port to port as L + 1, L at most 19; the plan is L = 12.
     - Every bench run prints ``FIGURE latency_cycles``; the locked goal holds its maximum to 20.
   * - DR-7
     - serious
     - An errored configuration packet still wrote its register, and one that ended after edge 2 could
       not be rejected in time.
     - An operation is carried out only if the packet ends in its start word or the next and has no error;
       otherwise nothing changes and the reply is flagged as rejected.
     - Bench run ``test=config``: errored write, overlong write, bad operation and address, each followed
       by a read, in both halves.
   * - DR-8
     - serious
     - One feed point per 50 um bump leaves 16 to 19 mV in the M6 and M7 straps alone, against a 21 mV
       limit.
     - Each bump is a 16 um pad with every strap crossing under it as a feed point. Budget 8 mV straps,
       8 mV vias and rails, 5 mV margin.
     - Run 3: sign-off ``ir`` with the bump feed points fails (31.7% on VSS at an SRAM, VDD not analysed).
       Run 4 keeps the M6 straps whole over the SRAM band, about 65 mV on VSS and 35 mV on VDD by the
       project's own analysis, still over the limit. ``make check-grid``: M6 17.6%, M7 21.6% of the
       tracks. Run 5 places the arrays so that every point lies within about 28 um of a bump column of
       each rail, gives each SRAM a pad of each rail, and widens the M7 straps: sign-off ``ir`` passes
       (VDD 2.57%, VSS 2.52%), but the 0.768 um straps break the kit's M7 width rule. Run 6 keeps them at
       0.64 um and feeds each pad at the crossings of its rail's M6 and M7 straps: sign-off ``ir``
       passes with VDD 2.31% and VSS 2.46%, and ``make check-grid`` gives M6 17.7% and M7 24.4% of the
       tracks. Run 7 (whole sign-off, same grid): VDD 2.66%, VSS 2.58%. Run 9, with single-cut rail
       stacks: VDD 3.05%, VSS 3.14%, fails at the tops of the channels between the SRAM columns. Run 10
       gives each channel the top bump of each array on its centre line: sign-off ``ir`` passes with
       VDD 2.48% and VSS 2.25%, and the release sign-off of release 1.0 (run 11) gives the same.
   * - DR-9
     - minor
     - Lane-local ``pd`` pins need 512 pins per channel column, which does not fit a 200 um die.
     - ``pd_*`` pins lie on M5 over the two channel pairs, one a track. Spread along the whole north edge
       (runs 1 to 6), their nets overflowed the north margin beside the channel mouths.
     - ``make check-layout`` on every placed run in CI: pin sides, no pin overlap, macro pairs. Run 7:
       global-route overflow in the north margin 4 tracks, against 68 with the pins spread (run 6).
   * - DR-10
     - serious
     - The pipeline was shortened from L = 12 to L = 10 after the first synthesis, because edges 9 and 10
       only carried the finished vector. If the side-band line, the read address offset, the read bank and
       read enable or the reply carry keep their old lengths, ``pd_*`` markers leave two cycles after their
       data, or a read returns the word written two cycles before.
     - Every delay is derived from the output edge, and the delay-line distance is L - 3 = 7 (odd).
     - Every bench run compares each output word and its markers with the model at latency 11 and prints
       ``FIGURE latency_cycles``.
   * - DR-11
     - minor
     - At L = 10 there are no spare carry stages left. Splitting one stage gives L = 11 and an even
       write-to-read distance of 8, so every read meets a write in one bank.
     - Stages are added in pairs, or a single added stage moves the SRAM write to edge 1 (Sizes and
       margins in the specification).
     - The delay line's write-to-read distance is 7, odd, so each cycle writes one bank and reads the
       other. The bench compares every ``pd_data`` word with the model at latency 11, under full traffic
       too (the back-to-back 64-byte packets of test=truncation, the resets of test=reset); the
       sign-off's bench check runs both in every run (run 11: all 10 bench runs pass). No run has needed
       an added stage, and no test runs an even distance.
   * - DR-12
     - minor
     - A delay-line address counter that a reset clears while words are in flight reads those words from
       the wrong addresses, so words accepted before the reset do not drain normally.
     - The counter is cleared only while no accepted word waits between write and read.
     - Bench run ``test=reset``: reset in mid-packet with words in flight, and one-cycle resets under full
       traffic at both counter parities and a two-cycle reset, with every word accepted before the reset
       checked at its own output cycle. Passes; with the counter cleared at every reset the run fails.
   * - DR-13
     - serious
     - A reset that travels with the data and clears each stage's valid bit clears the closing word, which
       is made in the first reset cycle, so the buffer writer keeps a packet that never ends.
     - The travelling reset clears only the slices' start valid bits and the configuration; the valid bits
       and markers of the packet data and of the delay line are not reset (Reset in the specification).
     - Bench run ``test=reset``: a packet open at a one-cycle and at a 12-cycle reset, the closing word
       checked once, at latency 11. Passes; with the word register's valid cleared by the reset it fails.
   * - DR-14
     - serious
     - A non-first IP fragment carries payload after its IP header; parsed as L4, it can report UDP, VXLAN
       and an inner header chosen by the sender.
     - A non-zero fragment offset (IPv4, the IPv6 fragment header, inner IPv4) sets the non-first fragment
       flag and ends the parse after the IP header; inner IPv6 takes no extension header, so a fragment
       header there is an unsupported next header.
     - Bench run ``test=protocols``: IPv4 and IPv6 fragments at offset 185 whose payload reads as UDP to
       the VXLAN port and a whole inner stack, an inner IPv4 fragment, and inner IPv6 with next header 44,
       in both halves. Passes; with the IPv4 fragment not ending the parse it fails.
   * - DR-15
     - serious
     - "Consecutive valid cycles" can be read as successive valid words with idle cycles between them. A
       window that took the next valid word after an idle cycle would parse stale or late bytes as headers.
     - The specification states the rule in clock cycles: no idle cycle inside a packet. If the ingress
       passes no word in the cycle after a start word, the window takes zero bytes and the packet ends with
       the start word.
     - Bench run ``test=violations``: a start in region 15, an idle cycle, then a word that would parse as
       a tagged IPv4 packet; the vector is truncated at the packet end and holds no byte of the late word.
       Passes; with an idle cycle taken as a valid next word it fails.
   * - DR-16
     - serious
     - With no minimum reset length, a short reset after power-up or scan lets the arbitrary contents of
       the stages ahead of the reset leave as valid words and vectors after ``rst_n`` rises.
     - ``rst_n`` stays low for at least L + 2 = 12 cycles after power-up or scan, with the neighbours in
       reset as long (Reset in the specification and the interface document).
     - ``make reset-xcheck``: four-state run of the synthesized and placed netlists with exactly 12 reset
       cycles. On the placed netlist of run 4 every valid output is known and low from the 12th edge on,
       and unknown up to the 11th, as the specification derives.
   * - DR-17
     - serious
     - The sign-off's rtl check elaborates the sources to gates without optimisation. The realigners
       decoded each base-3 digit select with a 32-bit divider and modulo on the shift signal, so the l4
       realigner alone elaborated to 5,500,880 cells (4 min 10 s, 11.3 GB) and the whole design was
       killed for memory. The delay line's unpacked marker array, written from several gated clocks, was
       read as a memory cell that no Liberty file describes.
     - The digit selects come from a one-hot decode of the shift and constant masks, with the same
       function. The marker stages are packed arrays and elaborate as registers.
     - Run 8: ``make elaboration-size`` gives 206,946 cells for the whole design in 23 s and 0.3 GB, the
       l4 realigner 13,544. The rtl check passes (6 of 6, 255 s, 1.6 GB). Bench 13 of 13, coverage 3 of
       3, and the mutation check (30 of 30 and 20 of 20, 1.7 GB) pass on the changed sources.
   * - DR-18
     - serious
     - The clock structure from the data flow (gate copies per region cluster, an H-tree to region taps) was
       read against the requirements before it was built. Ungated registers hung on the taps would see the
       clock about 72 ps before the gated ones, one gate and one leaf tree earlier, and the port registers
       among them would leave their budgets (73.7 ps from the mean on a probe, against 45.5 ps).
     - Each region's ungated registers get a delay buffer and a leaf driver sized to a gate copy's latency
       at SS and FF.
     - Run 9: port registers within the budget (own insertion check, see the README). Before routing, the
       ungated mean was 6.0 ps after the gated mean at SS and 3.3 ps at FF.
   * - DR-19
     - serious
     - Leaf trees under the gate copies are not balanced with one another: on the probe their latencies
       ran from 39.8 to 146.3 ps, clusters reached 470 registers, and one 39-register copy with 390 um of
       wire set the insertion delay at 384.8 ps, over the 350 ps cap.
     - Clusters are split until each holds at most 32 registers within 30 um, every copy and ungated
       driver is sized to one latency below its tap, and each tap drives at most 24 loads.
     - Run 9: insertion within 350 ps at SS and FF (own check). The spread of leaf means inside one tap
       stays above 5 ps (median 8.4 ps at SS before routing), which is open.
   * - DR-20
     - serious
     - The hold gain rests on the derate that shared clock path no longer carries: about 6 to 7 ps on a
       pair inside one region, and nothing on pairs across the H-tree's upper branches. The go/no-go point
       of 3,000 hold cells at the tree stage implies about 7% at the end, not the 5% aimed at.
     - Go/no-go set at about 2,100 hold cells at the tree stage. The derate, the 8 ps hold uncertainty and
       the 5 ps repair margin stay as they are.
     - Run 9: 1,261 hold cells inserted at the tree stage against 7,071 with one gate a stage on the same
       netlist, and 6,630 hold delay cells in the final layout (8.3% of placed cells, run 8: 16.4%). Global
       and detailed routing add most of the rest, so the 5% aim is missed (signoff/pending).
   * - DR-21
     - minor
     - The SRAM taps were timed at the slow corner only, and hung on one arm of the H-tree they would load
       it and move every region below. At FF the advance is 25 to 34 ps.
     - Each SRAM tap is fed from a buffer of its own beside a trunk driver, and the region taps are
       balanced after the SRAM taps are hung.
     - Run 9: SRAM hold met at FF with no hold buffer on an SRAM input net (flow and sign-off slack).
   * - DR-22
     - serious
     - The equivalence check on a netlist with 1,308 gate copies against 59 gates in the RTL: copies of one
       latch can power up unlike one another, a state that the RTL cannot reach, and the check ended with
       no answer.
     - The check lets the first clock tick pass unseen, since every latch takes its enable in the low
       phase before the first rising edge. The functional reset lasts 12 cycles.
     - ``make equivalence`` and ``make equivalence-final`` prove the placed and final netlists of run 9
       equal after the first tick, and ``make equivalence-fails`` still fails the damaged netlist. The
       sign-off's own equiv and rtl checks judge the final netlist without that allowance.
   * - DR-23
     - minor
     - ``scan_en`` drives the test enable of every gate copy and every scan flip-flop, and both modes hold it
       by case analysis, so its own switching is never timed.
     - ``scan_en`` must change with the core clock stopped or slowed to the shift clock; the integration
       notes state it. Scan stitching groups flip-flops by clock net, and the shift mode is timed at
       10 ns.
     - ``make scan-shift`` flushes all 32 chains on the final netlist of run 9. There ``scan_en`` reaches
       its 25,390 pins up to 1,442 ps after the port at SS (1,175 ps on run 7), through buffers that repair
       added, not a tree built for it; that is open.
   * - ECO-1
     - serious
     - The 14 new flip-flops, put on the nearest chains, make chains of 750 to 752 (release 1.0 has 24,023
       scan flip-flops in chains of 750 and 751), and the layout check read only release 1.0's placed
       database, so it would not have seen it.
     - The ECO puts new flip-flops into the shortest chains first. ``make check-layout`` checks the layout
       that ``CHECKED_LAYOUT`` names, and ``make eco-checks`` runs it on the ECO's final layout.
     - The ECO of run 14 reports chains of 751 to 752 flip-flops, 750 to 751 before, and ``make eco-checks``
       passed the layout check's scan chain item on its final layout: 32 chains of 751 to 752, 24,037
       flip-flops, none outside a chain. Scan shift flushed all 32 chains of its final netlist.
   * - ECO-2
     - serious
     - Whole sign-offs of release 1.0 and of the ECO side by side, four jobs each, take about 3.5 h each,
       and twice over for the recorded and the release run: more than a working day.
     - ``make signoff`` runs the command on the ECO's configuration alone, with eight jobs. Release 1.0's
       SIGNOFF PASS (run 11) stands while a clean build gives its final DEF, netlist and SPEF byte for
       byte; ``make signoff-1.0`` still runs its configuration.
     - Run 14's ``make signoff`` took 3 h 9 min from a clean clone, 2 h 27 min of it in the sign-off
       command, and ended in SIGNOFF PASS; its build gave release 1.0's final files byte for byte.
   * - ECO-3
     - serious
     - A flag taken from the cumulative truncation signals is 0 for a TTL 1 probe whose UDP header is cut:
       the outer IPv6 decoder's truncation includes its extension headers, and vector bits 7 and 8 are set
       by any truncated header.
     - The flag is formed at edge 4 from the L3 fixed header alone: IPv4 from the decoder's own truncation
       output, which covers only 4 x max(IHL, 5) bytes, and IPv6 from the limit less the L3 offset.
     - The bench's ``ttl`` run states the expected flag of each of its cases by hand. It fails on patched
       copies of the RTL that take the flag from the cumulative truncation signals (80 mismatches), from
       the output truncation flags (160), with IPv6 always zero (286), without the IPv4 truncation (81),
       with the IPv6 room compared by ``>`` (16), with configuration replies not cleared (24) and with TTL 0
       only (392). The patched RTL passes all 11 bench runs.
   * - ECO-4
     - moderate
     - A flag added as a member of a packed structure shifts the packed bit index in the names of thousands
       of registers, so the ECO would copy their cones, and the frozen check would fail.
     - The flag has one-bit registers of its own at each edge. Before the ECO, make compares the register
       lists of the two syntheses and stops unless the patched list is release 1.0's plus new registers.
     - The comparison keeps all 24,031 rows of the register list (24,023 registers kept, 8 unused ones removed) and adds 14. ``make eco-registers-fails``, which compares
       the lists the other way round, fails on the 14 missing names; CI runs both.
   * - ECO-5
     - moderate
     - Coverage and the mutant draw would run on the changed RTL only in the whole sign-off, hours after a
       change.
     - CI runs the lock, design, bench, coverage and mutants checks of the ECO's configuration on the
       patched sources, beside those of release 1.0.
     - CI on commit 5e1a013 from a clean clone ran the ECO configuration's sources checks in 471 s
       beside release 1.0's in 464 s, and ended with exit 0 in 13 min 50 s.
   * - ECO-6
     - serious
     - The register comparison's report was piped to ``tee``, so make saw the status of ``tee``: a missing
       or renamed register printed FAIL and the ECO went on.
     - The comparison runs bare in the recipe, so that its own exit status stops make; its report goes to
       make's output. ``make eco-registers-fails`` shows the comparison failing on reversed lists.
     - With one register renamed in a copy of the patched register list, the old recipe's pipe printed
       FAIL and exited 0. With the comparison run bare, the same copy stopped make at ``patch.txt``
       with exit 2, the restored list passed, and ``make eco-registers-fails`` fails the reversed
       comparison on 14 missing names.
