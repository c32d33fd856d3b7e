Paulownia-IPRS interface
========================

The block has one clock input, a synchronous reset, the aggregator bus on the west edge, two header vector
outputs on the east edge, the delayed packet data on the north edge and 32 scan chains on the south edge.
Every input is sampled and every output is launched on the rising edge of ``clk``. The function behind these
ports is given in *Paulownia-IPRS specification*.

Ports
-----

===================  ====  =====  =====  ===========================================================
port                 dir   width  edge   meaning
===================  ====  =====  =====  ===========================================================
``clk``              in    1      west   core clock; the scan clock in shift mode
``rst_n``            in    1      south  synchronous reset, active low, at least 12 cycles after
                                         power-up or scan
``agg_valid``        in    1      west   the word is valid
``agg_data``         in    1024   west   byte b in bits 8b+7 to 8b
``agg_sop``          in    16     west   a packet starts at the first byte of region r
``agg_eop``          in    16     west   a packet ends in region r
``agg_eop_byte``     in    48     west   last valid byte of region r, bits 3r+2 to 3r
``agg_err``          in    16     west   the packet that ends in region r is errored
``agg_src_port``     in    10     west   source port of the start in half h, bits 5h+4 to 5h
``hv0_valid``        out   1      east   a vector for the start in half 0
``hv0_data``         out   1024   east   header vector of that start
``hv1_valid``        out   1      east   a vector for the start in half 1
``hv1_data``         out   1024   east   header vector of that start
``pd_valid``         out   1      north  the delayed word is valid
``pd_data``          out   1024   north  the delayed word
``pd_sop``           out   16     north  its start markers
``pd_eop``           out   16     north  its end markers
``pd_eop_byte``      out   48     north  its end byte indexes
``pd_err``           out   16     north  its error markers
``scan_en``          in    1      south  scan shift enable, and test enable of the clock gates
``scan_in``          in    32     south  scan chain inputs
``scan_out``         out   32     south  scan chain outputs, low until the chains are stitched
===================  ====  =====  =====  ===========================================================

Normal operation
----------------

A word that is on ``agg_*`` with ``agg_valid`` high in cycle t, while ``rst_n`` is high, is accepted, except
after a reset, when words are accepted from the first word that holds a start (Where requests meet). It leaves
on ``pd_*`` with ``pd_valid`` high in cycle t + 10, with its data and markers unchanged. In the same cycle,
``hv0_valid`` is high with the vector of the packet that starts in half 0 of that word, if one does, and
``hv1_valid`` likewise for half 1. The latency is 11 cycles port to port for every word and every vector, and
does not depend on traffic, configuration or packet length.

While ``pd_valid`` is low, ``pd_data`` holds the last valid word, and ``pd_sop``, ``pd_eop``, ``pd_eop_byte``
and ``pd_err`` are zero. While ``hv0_valid`` or ``hv1_valid`` is low, the matching ``hv*_data`` holds its last
vector. ``scan_out`` is tied low in the RTL. In the layout each bit is the output of the last flip-flop
of its chain, so in the functional mode it follows that flip-flop and carries no meaning.

Releases
--------

Release 1.1 sets bit 13 of ``hv0_data`` and ``hv1_data``, the TTL expired flag of the outer L3 header, by
the rule of the specification's section *Header vector*. Release 1.0 drives the bit zero. Nothing else at
the ports changes between the two: the other bits of each vector, the data output, the configuration map,
the latency of 11 cycles and the port timing budgets are the same, and so are the pins, their places and
the supply connections.

Where requests meet
-------------------

The outcome is fixed in every case below. No case leaves the order free.

==============================================  ===============================================================
case                                            outcome
==============================================  ===============================================================
two configuration operations in one word        Both are carried out. Writes to different registers both take
                                                effect. Of two writes to one register, the one in half 1 stands.
                                                A read returns the value from before the word, whatever the
                                                other half writes.
configuration write and data packets in one      The data packets in either half are parsed with the values from
word                                            before the word. The write takes effect for packets that start
                                                in later words.
read after write                                A read in any later word returns the written value. The word
                                                right after the write already sees it.
configuration packet that is errored, ends      Nothing changes. The reply has the rejected flag, and a read
after the next word, has another operation      returns zero.
code, or an address outside the map
reset in mid-packet                             A closing word (zero data, ``pd_eop`` and ``pd_err`` set in
                                                region 0, ``pd_eop_byte`` zero, no start) leaves 10 cycles after
                                                the first reset cycle. Words accepted before the reset leave
                                                normally. Words on the bus while ``rst_n`` is low are not
                                                accepted.
reset after power-up or scan shift              ``rst_n`` is low for at least 12 cycles, and the neighbouring
                                                blocks are held in reset as long. Until the last of those
                                                cycles the outputs can carry arbitrary words. From the first
                                                cycle with ``rst_n`` high, ``hv0_valid``, ``hv1_valid`` and
                                                ``pd_valid`` are low until accepted words arrive.
reset between packets                           No closing word. Accepted words drain normally.
first cycle after reset                         The word is accepted if it holds a start, and is parsed with the
                                                configuration at its reset values.
words after reset before the first start        Discarded: no ``pd_valid``, no vector.
first word with a start after reset             Accepted, with ``pd_eop``, ``pd_eop_byte`` and ``pd_err`` cleared in
                                                the regions below its first start.
two starts in one half (contract violation)     The lower start region is parsed. The other start has no vector
                                                and its markers pass unchanged on ``pd_*``.
gap inside a packet (contract violation)        The start word's packet is parsed as if it ended with the start
                                                word, so headers past that end are truncated at the packet end.
                                                The words pass unchanged.
end without a start (contract violation)        The word passes unchanged. No vector.
errored packet                                  Parsed normally; its error marker passes on ``pd_err``. A
                                                configuration packet with an error is rejected.
==============================================  ===============================================================
