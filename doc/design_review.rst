Paulownia-IPRS design review
============================

The plan was reviewed from the requirements and the plan alone, before design work began, for faults in
ordinary operation, at limits, on errors and on mode changes, and against the budgets. Each finding below
was shown with a failing case, and the plan was changed as stated. The last column names the test or run
that covers the finding and says whether it has run. The shorter pipeline that followed the first
synthesis was reviewed the same way, from the requirements, the plan and the specification alone, and its
findings are DR-10 to DR-12.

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
       pins 45 to 55 ps ahead of the registers at SS.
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
       after reset on the synthesized and placed netlists.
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
       tracks.
   * - DR-9
     - minor
     - Lane-local ``pd`` pins need 512 pins per channel column, which does not fit a 200 um die.
     - ``pd_*`` pins are spread along the whole north edge on M5 over the macros.
     - ``make check-layout`` on every placed run in CI: pin sides, no pin overlap, macro pairs.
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
     - No run has needed an added stage.
   * - DR-12
     - minor
     - A delay-line address counter that a reset clears while words are in flight reads those words from
       the wrong addresses, so words accepted before the reset do not drain normally.
     - The counter is cleared only while no accepted word waits between write and read.
     - Bench run ``test=reset`` (reset in mid-packet with words in flight).
