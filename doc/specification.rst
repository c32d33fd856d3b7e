Paulownia-IPRS specification
============================

Paulownia-IPRS is the ingress header parser of a 12.8 Tb/s switch. One instance serves one 800 Gb/s port
group. It takes a 1,024-bit segmented bus from the MAC aggregator, parses the headers of up to two packets
in every cycle, and gives one 1,024-bit header vector for each packet to the match-action stage. The packet
data passes through an SRAM delay line and leaves toward the packet buffer writer in the cycle in which the
vectors of the packets that start in it leave.

The block is one flat level, ``iprs``, with one clock, ``clk``. It runs at 1.1 GHz (909 ps) at the slow
corner (SS, 0.63 V, 100 C) in the functional mode ``func``, and at 100 MHz in the scan shift mode
``shift``. Every stage runs in every cycle, so the block never stalls and never applies backpressure. The
protocol set is fixed. The structure follows the chain of simple protocol analyzers of *Configurable FPGA
Packet Parser for Terabit Networks with Guaranteed Wire-Speed Throughput* (sections "Parser structure" and
"Simple protocol analyzers"), without its FPGA pipelining.

The ports, registers and the outcome of every collision are specified in the interface document
(*Paulownia-IPRS interface*). This document gives the function, the header vector, the pipeline and the
physical plan.

Throughput
----------

The bus carries 1,024 bits in every cycle, which is 1,126 Gb/s at 1.1 GHz. A word holds at most two packet
starts, one in each half, so the block takes 2,200 million packets per second. This is wire speed for
64-byte packets and longer. The parse depth does not change the throughput.

Input bus
---------

A word is 128 bytes. Byte b lies in bits 8b+7 to 8b of ``agg_data``, and byte 0 is the first on the wire.
Region r holds bytes 8r to 8r+7. Half 0 holds regions 0 to 7 and half 1 regions 8 to 15.

* ``agg_sop[r]`` marks a packet that starts at the first byte of region r.
* ``agg_eop[r]`` marks a packet that ends in region r, and ``agg_eop_byte[3r+2:3r]`` gives the index of its
  last byte within the region (0 to 7).
* ``agg_err[r]`` marks the packet that ends in region r as errored.
* ``agg_src_port[5h+4:5h]`` gives the source port of the packet that starts in half h.

The aggregator keeps the words of a packet in adjacent clock cycles: from the start word to the end word,
``agg_valid`` is high in every cycle, with no idle cycle inside a packet. It sends no packet shorter than 64
bytes. A word therefore holds at most one start in each half. Multi-byte fields in packets
are in network order: the first byte is the most significant.

Slices and the header window
----------------------------

Slice 0 parses the packet that starts in half 0 of a word, and slice 1 the packet that starts in half 1.
Each slice builds a header window of ``PARSE_DEPTH`` bytes from the start word and the next word. Window byte
i is byte 8s+i of the two words taken as one 256-byte string, where s is the start region. ``PARSE_DEPTH`` is
a parameter of 96 to 128 bytes in steps of 8, set to 96 (see Sizes and margins).

The next word is the word that the ingress passes on in the following cycle, a closing word after reset
included. If the ingress passes none in that cycle, the next word is taken as 128 zero bytes with no
markers.

The packet length within the window, P, comes from the first end marker at or after the start region. A
marker in the start word at a region e at or above s gives P = 8e + eop_byte + 1 - 8s. Failing that, a
marker at any region e of a valid next word gives P = 128 + 8e + eop_byte + 1 - 8s. If the next word was not
valid, P is 128 - 8s, and the packet is taken to end with the start word. Otherwise the packet runs past both
words and P is unbounded.

Window bytes at or past P are zero. The parse limit is the smaller of P and ``PARSE_DEPTH``.

Parse chain
-----------

Each slice runs a chain of hardwired decoders. A decoder takes a header type and its offset (in bytes from
the packet start), reads the header's fields and length, and passes on the type and offset of the next
header. The chain covers the following headers, in this order.

.. list-table::
   :header-rows: 1

   * - header
     - length n in bytes
     - next header
   * - Ethernet with up to two VLAN tags
     - 14 + 4 x tags
     - the EtherType after the tags: 0x0800 IPv4, 0x86DD IPv6, 0x8847 or 0x8848 MPLS
   * - MPLS label (up to four)
     - 4
     - the next label until bottom of stack, then the IP version nibble: 4 IPv4, 6 IPv6
   * - IPv4
     - 4 x max(IHL, 5)
     - protocol 6 TCP, 17 UDP, 47 GRE (outer only)
   * - IPv6
     - 40
     - next header 0, 43, 44 or 60 an extension header (outer only), 6 TCP, 17 UDP, 47 GRE (outer only)
   * - IPv6 extension header (up to two)
     - 8 x (byte 1 + 1) for 0, 43 and 60; 8 for 44 (fragment)
     - as for IPv6, from its byte 0
   * - TCP
     - 4 x max(data offset, 5)
     - none
   * - UDP
     - 8
     - outer only: destination port equal to the VXLAN port VXLAN, else equal to the GENEVE port GENEVE,
       else none
   * - VXLAN
     - 8
     - inner Ethernet
   * - GENEVE
     - 8 + 4 x (byte 0 bits 5:0)
     - protocol type 0x6558 inner Ethernet, 0x0800 inner IPv4, 0x86DD inner IPv6
   * - GRE
     - 4 + 4 x (C + K + S), from byte 0 bits 7, 5 and 4
     - as for GENEVE
   * - inner Ethernet
     - 14
     - EtherType 0x0800 inner IPv4, 0x86DD inner IPv6
   * - inner IPv4, inner IPv6
     - as outer, with no extension headers
     - 6 inner TCP, 17 inner UDP
   * - inner TCP, inner UDP
     - as outer
     - none

The parse starts with Ethernet at offset 0 and walks the chain. At each header the following rules apply, in
this order.

1. **Truncation.** If the header's offset plus its length n is greater than the parse limit, the header is
   truncated. Its type and offset are recorded, its fields and checksum flag are zero, and the parse
   stops. The flag truncated at packet end is set if P is at most ``PARSE_DEPTH``, else the flag truncated
   at parse depth. A length field is read from the window like any byte, so a length field at or past the
   limit reads zero and the header takes its least length.
2. **Fields.** Otherwise the header's fields are written to the vector, and its type and offset are
   recorded.
3. **Next header.** A next-header value that the table does not list, or that the source port's profile
   disables, sets the flag unsupported next header and stops the parse. The value itself stands in the
   field that carries it (EtherType, IP protocol). UDP to any other port, TCP, and the inner L4 headers end
   the parse normally.

Ethernet and VLAN tags
   A tag is present at byte 12 if the 16-bit value there equals TPID0 or TPID1 and the profile enables
   VLAN. A second tag is present at byte 16 under the same rule, if the first is. The TCI of tag k is at
   bytes 14 + 4k and 15 + 4k, and the EtherType at byte 12 + 4 x tags. A TPID value after two tags is an
   unsupported EtherType. The TPID compare comes before the EtherType list, so a TPID of 0x0800 makes a
   tag of it. The tag count is recorded even when the header is truncated.

MPLS
   Labels start at the end of the Ethernet header. Label k takes bytes o to o+3: label value in the top 20
   bits, bottom of stack in bit 8 of the 32-bit entry. The stack ends at the first label with bottom of
   stack set. If none of four labels has it, the next header is unsupported, with the count at 4. After the
   stack, if fewer than 20 bytes remain before the parse limit, the next header is truncated (type none,
   its offset recorded); otherwise the high nibble of the next byte selects IPv4 (4) or IPv6 (6), and any
   other value is unsupported.

IPv4
   The header checksum is checked over 4 x max(IHL, 5) bytes: the end-around-carry sum of the 16-bit words
   must be 0xFFFF, else the checksum flag is set. A packet whose fragment offset (bytes 6 and 7, low 13
   bits) is not zero is a non-first fragment: the flag non-first fragment is set and the parse stops after
   the IPv4 header, with no unsupported flag. The same holds for inner IPv4, whose checksum has its own
   flag.

IPv6 extension headers
   Hop-by-hop (0), routing (43), destination options (60) and fragment (44) headers are followed, up to
   two. A fragment header whose offset (bytes 2 and 3, bits 15:3) is not zero ends the parse like a
   non-first IPv4 fragment, and its next header stands in the IP protocol field. A third extension header,
   or any other next header, is unsupported. The IP protocol field of the vector holds the last next-header
   value read.

Tunnels
   The UDP destination port is compared with the VXLAN port first, then with the GENEVE port. The tunnel
   identifier is the VXLAN VNI (bytes 4 to 6), the GENEVE VNI (bytes 4 to 6) or the GRE key (the 32 bits at
   4 + 4C, when K is set; else zero).

Profiles
   Each source port has a 9-bit profile. A disabled protocol is treated as if the parser did not know it: a
   disabled VLAN turns the TPID compares off, a disabled MPLS, IPv4, IPv6, extension header, TCP/UDP or GRE
   makes its next-header value unsupported, and a disabled VXLAN or GENEVE port takes no part in the UDP
   port compare. The IPv4, IPv6 and TCP/UDP bits hold for the inner headers too.

   ===  ===================
   bit  enables
   ===  ===================
   0    VLAN tags
   1    MPLS
   2    IPv4
   3    IPv6
   4    IPv6 extension headers
   5    TCP and UDP
   6    VXLAN
   7    GENEVE
   8    GRE
   ===  ===================

Header vector
-------------

Each packet start gives one 1,024-bit vector. A field is zero when its header is absent or truncated. An
offset is the header's first byte, counted from the packet start, and is zero when the header is absent.
Addresses and ports are numbers in network order (the first byte of a MAC address is bits 47:40 of its
field). IPv4 addresses take bits 31:0 of the 128-bit address fields, with the upper bits zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - source port
   * - 5
     - configuration reply
   * - 6
     - configuration rejected
   * - 7
     - truncated at packet end
   * - 8
     - truncated at parse depth
   * - 9
     - unsupported next header
   * - 10
     - outer IPv4 checksum bad
   * - 11
     - inner IPv4 checksum bad
   * - 12
     - non-first fragment
   * - 13
     - TTL expired (release 1.1; zero in release 1.0)
   * - 15:14
     - zero
   * - 17:16
     - VLAN tag count (0 to 2)
   * - 20:18
     - MPLS label count (0 to 4)
   * - 22:21
     - outer L3 type: 0 none, 1 IPv4, 2 IPv6
   * - 24:23
     - IPv6 extension header count (0 to 2)
   * - 26:25
     - outer L4 type: 0 none, 1 TCP, 2 UDP
   * - 28:27
     - tunnel type: 0 none, 1 VXLAN, 2 GENEVE, 3 GRE
   * - 29
     - inner Ethernet present
   * - 31:30
     - inner L3 type: 0 none, 1 IPv4, 2 IPv6
   * - 33:32
     - inner L4 type: 0 none, 1 TCP, 2 UDP
   * - 39:34
     - zero
   * - 47:40
     - outer L3 offset
   * - 55:48
     - first extension header offset
   * - 63:56
     - second extension header offset
   * - 71:64
     - outer L4 offset
   * - 79:72
     - tunnel header offset
   * - 87:80
     - inner Ethernet offset
   * - 95:88
     - inner L3 offset
   * - 103:96
     - inner L4 offset
   * - 151:104
     - destination MAC
   * - 199:152
     - source MAC
   * - 215:200
     - EtherType after the tags
   * - 231:216
     - first VLAN TCI
   * - 247:232
     - second VLAN TCI
   * - 327:248
     - MPLS labels, 20 bits each, label k in bits 248+20k+19 to 248+20k
   * - 455:328
     - outer L3 source address
   * - 583:456
     - outer L3 destination address
   * - 591:584
     - outer IP protocol, or the last IPv6 next header
   * - 599:592
     - outer TOS or traffic class
   * - 607:600
     - outer TTL or hop limit
   * - 623:608
     - outer L4 source port
   * - 639:624
     - outer L4 destination port
   * - 647:640
     - outer TCP flags (byte 13 of the TCP header)
   * - 679:648
     - tunnel identifier
   * - 727:680
     - inner destination MAC
   * - 855:728
     - inner L3 source address
   * - 983:856
     - inner L3 destination address
   * - 991:984
     - inner IP protocol or next header
   * - 1007:992
     - inner L4 source port
   * - 1023:1008
     - inner L4 destination port

A header's type and offset are recorded when it is truncated, with its fields zero. The counts of VLAN tags,
MPLS labels and IPv6 extension headers include a truncated tag, label or extension header. The outer IPv6
traffic class is bits 11:4 of its first two bytes, and its hop limit byte 7.

TTL expired
   Bit 13 is set exactly when the outer L3 header's own fixed part lies within the parse limit and its TTL
   or hop limit is 0 or 1:

   * IPv4: the 4 x max(IHL, 5) bytes from the outer L3 offset lie within the parse limit, and byte 8 of the
     header is 0 or 1;
   * IPv6: the 40-byte fixed header lies within the parse limit, and byte 7 of the header is 0 or 1.

   What follows the L3 header does not change the bit. A truncated extension header or L4 header, an
   unsupported next header or a non-first fragment leaves it as the L3 header gives it. The bit is zero
   with no outer L3 header, with an outer L3 header that is itself truncated, for inner headers whatever
   their TTL, and in configuration vectors. The rule cannot be read from other vector fields: the
   truncation flags (bits 7 and 8) are set by any truncated header, outer IPv6 truncation includes its
   extension headers, and a truncated L3 header carries a zero TTL field.

   Release 1.0 drives bit 13 zero. Release 1.1 gives the flag, and changes nothing else in the vector, the
   data output, the configuration map, the latency or the port timing.

A configuration packet's vector holds only bits 6:0 and the reply fields below, which take the place of the
destination MAC. All other bits are zero.

=========  ==========================================================
bits       reply field
=========  ==========================================================
135:104    read data (zero for a write and for a rejected operation)
143:136    register address, as received
151:144    operation code, as received
=========  ==========================================================

Configuration
-------------

A packet with source port 31 is a configuration packet. It carries one operation at fixed bytes:

=======  ==========================================
bytes    content
=======  ==========================================
0-13     Ethernet header, not checked
14       operation: 0x01 write, 0x02 read
15       register address
16-19    write data, most significant byte first
=======  ==========================================

=======  ============  ======  ========  =================================
address  register      width   reset     use
=======  ============  ======  ========  =================================
0x00     TPID0         16      0x88A8    VLAN tag compare
0x01     TPID1         16      0x8100    VLAN tag compare
0x02     VXLAN port    16      4789      UDP destination port of VXLAN
0x03     GENEVE port   16      6081      UDP destination port of GENEVE
0x20+p   profile p     9       0x1FF     profile of source port p, 0 to 31
=======  ============  ======  ========  =================================

A write takes the register's width from the low bits of the data, and a read returns the value zero-extended
to 32 bits. An operation is carried out only if the packet ends in its start word or the next word, that end
region has no error, the operation code is 0x01 or 0x02, and the address is in the map. Any other
configuration packet changes nothing, and its reply is flagged as rejected.

Every packet, data or configuration, that starts in a word sees the register values from before that word.
A write takes effect for packets that start in later words, from the next word on. Of two writes to one
register in one word, the one in half 1 stands. A read in the same word as a write to its register returns
the old value. A configuration packet is not parsed. It passes through the delay line like any packet.

Pipeline and latency
--------------------

Latency is counted port to port, from the cycle in which a word is on ``agg_*`` to the cycle in which its
data and the vectors of its starts are on ``pd_*`` and ``hv*``. The input register captures the word at edge
0 and the output registers launch it at edge 10, so the latency is 11 cycles against a limit of 20.

=====  ====================  ==============================================================================
edge   unit                  work
=====  ====================  ==============================================================================
0      ``iprs_ingress``      input register, reset qualification, start regions of each half encoded
1      ``iprs_ingress``      next word captured, start word held as the previous word, steering selects
                             replicated, packet length within the window
2      ``iprs_window``       8:1 steering of ``PARSE_DEPTH`` bytes per slice, bytes past the end zeroed;
       ``iprs_config``       configuration snapshot and operation; SRAM write of the previous word
3-8    ``iprs_parse_chain``  decoders, one or two stages per layer, window realigned once per layer
9      ``iprs_vector``       vector assembly and configuration replies; SRAM read
10     ``iprs_egress``       output registers of ``hv*`` and ``pd_*``
=====  ====================  ==============================================================================

The parse chain takes the window register at edge 2 and gives its fields at edge 8. The decoders decide
from a few bytes at each candidate offset in parallel, and each realignment drops the bytes below the new
offset, so that the windows that later stages carry stay short. Fields go into narrow registers as soon as
they are known.

In release 1.1 the TTL expired flag is formed at edge 4, beside the outer IPv4 and IPv6 decoders: IPv4 from
that decoder's truncation output and byte 8 of the realigned L3 window, IPv6 from the parse limit less the
L3 offset (at least 40) and byte 7. One-bit registers of the flag's own carry it, in the alternating
polarity of the other pass-through registers: ``ttl_expired_4_n``, ``ttl_expired_5``, ``ttl_expired_6_n``,
``ttl_expired_7`` and ``ttl_expired_8_n`` in ``iprs_parse_chain`` (edges 4 to 8), ``vector_ttl_expired`` in
``iprs_vector`` (edge 9, zero for a configuration reply) and ``ttl_expired_n`` in each
``g_vector_register`` block of ``iprs_egress`` (edge 10), whose output drives bit 13 of ``hv*_data``. Each
sits on the gated clock of its stage. No existing register or packed structure changes, so that every
register of release 1.0 keeps its name. The change is made as an engineering change order (ECO) on release
1.0's routed database; section *Release 1.1* gives the way.

Delay line
----------

``iprs_delay_line`` holds two banks of four ``iprs_sram`` wrappers around the ASAP7 ``fakeram7_64x256``
(64 words of 256 bits, single port). A bank stores 1,024-bit words, one 256-bit lane in each macro. At every
edge t, bank t mod 2 takes the write and the other bank the read. A word is written at edge 2 from the
previous-word register and read at edge 9, a distance of 7, which is L - 3 for the output edge L. The distance is odd, so that a write and a read
never meet in one bank. The address comes from a counter that advances in every cycle. Reset clears it
only while no accepted word waits between its write and its read, so that words accepted before a reset
are read from their own addresses. The markers, error flags and valid
bit travel in a flip-flop delay line beside the SRAM, and the read mux picks the bank by parity.

Reset
-----

``rst_n`` is synchronous, active low, and timed like data. The ingress qualifies ``agg_valid`` with the port
itself, so it accepts nothing while ``rst_n`` is low. After ``rst_n`` rises, words are accepted from the first
word that holds a start, and the word in the first cycle only if it holds one. The reset then travels down the
pipeline behind the data, one register a stage, replicated for fan-out. It clears the start valid bits of the
slices (window, vector and output registers) and returns the configuration to its reset values. It clears
neither the valid bits and markers of the packet data after the ingress nor those of the delay line, so words
accepted before the reset, and the closing word below, drain and leave normally.

* If a packet is open at the ingress when ``rst_n`` falls (a start has been accepted without its end), the
  ingress sends one closing word in the first cycle of the reset: zero data, ``pd_eop`` and ``pd_err`` set
  in region 0, ``pd_eop_byte`` zero, no start. The buffer writer therefore never holds a packet that cannot
  end.
* After reset, the ingress discards words until the first word that holds a start. In that word it clears
  the end markers, end byte indexes and error markers of the regions below the first start.
* Configuration returns to its reset values when the reset passes the configuration stage.
* After power-up or scan shift the stages hold arbitrary values, and those ahead of the reset drain as if
  they had been accepted. ``rst_n`` therefore stays low for at least L + 2 = 12 cycles after power-up or
  scan, and the neighbouring blocks are held in reset for as long. The output registers can launch
  arbitrary words at the first L + 1 = 11 edges of the reset, the last being a closing word made from an
  arbitrary open-packet state in the first reset cycle. From the 12th edge on, ``hv0_valid``,
  ``hv1_valid`` and ``pd_valid`` stay low until accepted words reach them, and a neighbour that leaves
  reset with ``rst_n`` first samples the outputs of that edge. In traffic a reset of any length, one cycle
  included, is allowed, since the words ahead of it were accepted.

Flip-flops that hold only data have no reset.

Clocks, clock gating and scan
-----------------------------

``clk`` carries ``core_clk`` (909 ps) in ``func`` and ``scan_clk`` (10 ns) in ``shift``. The two are never
active together. Clock gates are ASAP7 ``ICGx*`` cells behind ``iprs_clock_gate``, with ``scan_en`` on the
test enable. Valid bits, counters, configuration registers and every other flip-flop with a reset are
clocked in every cycle. Clock gates hold only payload flip-flops, enabled by the valid of the stage before,
and the SRAMs use ``ce_in``. A gated output register holds its last value while its valid is low.

Every flip-flop becomes a scan flip-flop (``SDFH*``, output QN only, so chains may invert) in a scripted
swap after the floorplan, and 32 chains are stitched by location after the first global placement.
``scan_out`` is tied low in the RTL. Scan shift runs at 100 MHz, and a functional reset is needed after test.

Floorplan
---------

The outline is a rectangle about 1.3 times as high as it is wide, sized for a utilization of 46% with the
macros counted. It is fixed at RTL freeze from the measured area and does not change after that. The first
estimate is derived in Sizes and margins.

The eight SRAMs form a band along the north edge in two rows. Each row holds two facing pairs, the west
macro of a pair placed MY and the east macro R0, so that the pins of both face a shared channel between
them. A pair holds one 256-bit lane of both banks, and the read mux and ``pd_data`` output registers of that
lane are placed in its channel. Each channel is sized from the pin pitch actually used in it. The band
stops short of the east edge and leaves a strip there for the vector output registers.

The ingress registers form a column along the west edge, next to the ``agg_*`` pins. Below the SRAM band the
two slices lie as horizontal bands that run from west to east, slice 0 to the north of slice 1. Both end at
the east strip, which drives ``hv0_*`` from the upper half of the east edge and ``hv1_*`` from the lower
half.

====================================================  =====  =================  ==============================
pins                                                  count  edge               layer
====================================================  =====  =================  ==============================
``agg_*``                                             1,131  west               M4, or M6 between power straps
``clk``                                               1      west, middle       M4
``hv0_*``                                             1,025  east, upper half   M4, or M6 between power straps
``hv1_*``                                             1,025  east, lower half   M4, or M6 between power straps
``pd_*``                                              1,121  north, centred on  M5, one a track
                                                             each channel pair
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     66     south              M5
====================================================  =====  =================  ==============================

The block uses M1 to M7 and the vias between them. The product has no M8, M9, V7 or V8, and the GDS holds no
shape on them. The layout is made on the installed kit's technology with those four layers removed,
together with V9 and the pad layer that stand on M9, and nothing else changed, so the kit's DRC and LVS
decks apply as they stand.

Power grid
----------

M1 and M2 carry the cell rails. The straps run horizontally on M6 and vertically on M7, and the straps of
both rails together take at most 30% of the tracks of each of these layers. The remaining tracks carry the
clock trunk, the long east-west buses and the pins. The SRAM supply pins are on M4 and are joined to the M7
straps by via stacks. The cell rails are joined to the M7 straps at every rail pair by stacks of single
cuts, each of which takes two or three tracks of M3 to M6 under its strap.

The block is fed from bumps on M7. The bumps of each rail lie on a 50 um square array, and the arrays of
the two rails are offset from each other by half a pitch in both directions. Each bump is a 16 um square
pad, and every strap crossing under a pad is a feed point: the pad joins every strap of its rail that runs
under it, and the feed points are the crossings of the rail's M6 and M7 straps under the pad, where the
grid has its nodes (five or six for most pads). A single feed point per bump would leave about 16 to 19 mV in the
straps alone.

Static IR drop must stay within 3% of the supply on each rail, with 6 mW drawn by each SRAM macro. The drop
is shared out as below. If the SRAM band exceeds its share, the bumps over it move closer together.

===========================================  ===========
part of the path                             drop (mV)
===========================================  ===========
M6 and M7 straps, from the feed points       8
via stacks and M1, M2 rails                  8
margin                                       5
limit, 3% of 0.7 V                           21
===========================================  ===========

The straps move the current sideways mostly on M6, whose straps must stay narrow to clear the via stacks
of the other rail's cell rails, so the distance from a point of the core to the nearest bump column of each
rail sets most of the drop. The arrays are therefore placed with the VSS array's origin at (29.58, 9.48) um
from the die's lower left corner and the VDD array's at (54.58, 34.48) um. Every point of the core then
lies within about 28 um of a bump column of each rail; the VDD columns at the west and east edges have
their pad centres inside the die and reach over its edge. The SRAMs draw nearly half the power (about 9 mW
each by the sign-off power analysis of run 3, against the 6 mW planned), so over the SRAM band the bumps
move closer: each macro has a VSS pad 11.7 um above its centre and a VDD pad 11.7 um below it, and array
bumps whose pads would overlap those are left out. The ``pd_*`` output drivers and the SRAM clock taps
sit at the tops of the two channels, where those macro pads had left out the arrays' top bumps, so each
channel takes the top bump of each array (VSS at y = 259.48 um, VDD at y = 234.48 um), moved onto the
channel's centre line. The M7 straps are 0.64 um wide, the widest M7 line that the kit's rules allow,
at a pitch of 6.48 um per rail (24.8% of the M7 tracks). The M6 straps are 0.288 um wide at the same
pitch. The runs that measured this arrangement are recorded in runs/.

Clock tree
----------

One tree is driven from ``clk``. Its trunk runs on M6 and M7 under a non-default rule, and the leaves use M3
to M5. The insertion delay is capped so that the chip can balance the block against the aggregator and
match-action flip-flops that exchange data with it directly.

The tree follows the data flow. Neighbouring pipeline stages lie side by side in each slice, and their
registers hang on different clock gates. With one gate a stage, each gate drives a tree across the whole
slice, the gated branches part near the root, and the 5% derate on the paths that two branches do not
share outweighs a direct connection between flip-flops of neighbouring stages, which then needs a hold
delay cell. The core is therefore divided into 8 by 8 regions, and each gate is copied once for every
cluster of its registers in a region (at most 32 registers, spanning at most 30 um), placed at the
cluster's centre on the same enable and ``scan_en``. A region's group of fewer than 8 registers joins the
largest group of the same gate in a neighbouring region, where there is one; run 9 has clusters of 1 to 32
registers, median 18. An H-tree from the pin runs to taps in the regions that hold registers, at most 24
loads a tap. The gates of neighbouring stages in one region share the whole path down to their tap and
part only at their own copies. The ungated registers of a region get
a delay buffer and a leaf driver sized to the latency of a gate copy, so that gated and ungated registers
see the clock together. The copies and the ungated leaves are made after the first global placement, so
the placed netlist that the equivalence check proves already holds them.

The SRAM clock pins are taken from a tap ahead of the register leaves and see the clock about 50 ps before
the registers. The macros need 50 ps of hold on each of their 2,112 inputs (264 on each macro), and an
early macro clock meets it with few hold buffers. The write paths pay the 50 ps from their setup slack, and
the read path, launched early, gains the same time.

The port budgets count from the mean clock arrival at the block's registers (see Timing). Any spread of the
registers on port paths around that mean comes out of the budgets, so those registers are kept close to
it at every corner.

====================================================  ==========================================
item                                                  target
====================================================  ==========================================
insertion delay from ``clk`` to any register          at most 350 ps at every corner
SRAM clock pins                                       about 50 ps before the register leaves
trunk layers                                          M6 and M7, non-default rule
leaf layers                                           M3 to M5
====================================================  ==========================================

The measured figures are given in the results table of the README.

Timing
------

Setup is checked at SS, the corner of the clock target, and hold at SS and at FF (0.77 V, 0 C), on the
routed layout with extracted parasitics. Every cell and net takes a 5% derate, early and late, for on-chip
variation. The clock uncertainty is 27 ps for setup and 8 ps for hold in both modes.

The SRAM has only a typical view (0.7 V, 25 C), which is used at every corner with a derate of 10%, early
and late. Every figure that rests on a path to or from a macro is therefore an estimate.

LVT is the main threshold flavour. SLVT is used on critical paths, on at most 25% of the cells, and RVT is
allowed anywhere.

The budgets below are the delay outside the block. They count from the mean clock arrival at the block's
registers. The least delay outside is zero for every port, and hold is checked against it. Each input is
driven by ``BUFx4_ASAP7_75t_L``, and each port, ``clk`` included, carries a 5 fF load.

==========================================  ===========  ================================================
ports                                       mode         budget outside the block
==========================================  ===========  ================================================
``agg_*``                                   func         364 ps input delay
``hv0_*``, ``hv1_*``                        func         364 ps output delay
``pd_*``                                    func         455 ps output delay
``rst_n``, ``scan_en``, ``scan_in``         func, shift  half the period, input delay
``scan_out``                                func, shift  half the period, output delay
every other port                            shift        half the period, input or output delay
==========================================  ===========  ================================================

Half the period is 454.5 ps in ``func`` and 5 ns in ``shift``. The shift mode is timed on its own with
``scan_en`` held high. Its clock is asynchronous to the core clock. The two share the pin and are never
active together, and no path between them is timed.

Sizes and margins
-----------------

Throughput and packet rate follow from the bus width and the clock alone (see Throughput). The block
never stalls, and neither figure depends on the parse depth or has a margin to spend. The pipeline
(see Pipeline and latency) launches its outputs at edge 10, and the latency limit allows up to edge 19. Up
to nine stages can be added where a stage misses timing. The write-to-read distance of the delay line must
stay odd, so stages are added in pairs, or a single added stage moves the SRAM write to edge 1, from the
input register, which costs no flip-flops.

The flip-flop budget, by group, is given below. The input, previous-word and egress counts follow from the
port widths. The others are estimates until the first synthesis gives counts by unit.

===========================  ==========  ============================================================
group                        flip-flops  derivation
===========================  ==========  ============================================================
windows                      8,800       a 112-byte window (896 bits) in each slice at edge 2, then
                                         windows cut back at each realignment, about 4,400 a slice
                                         (estimate)
vector fields                8,000       fields held from the stage that finds them to vector
                                         assembly, on average about four stages of a 1,024-bit vector
                                         in each slice (estimate)
input and previous word      2,155       1,131 input bits (data, markers, source ports, valid) and the
                                         1,024-bit previous word
egress                       3,171       two vectors of 1,024 bits with their valid bits, and 1,121
                                         bits of ``pd_*``
side band and configuration  1,700       97 bits of markers and valid over about eight stages, 352 bits
                                         of configuration registers, snapshots, reset copies and the
                                         address counter (estimate)
total                        24,000      estimate
===========================  ==========  ============================================================

Each SRAM macro measures 33.25 um by 46.8 um, and the eight take 12,449 um2. The first outline follows from
the flip-flop budget, about 30,000 other cells at an average of 0.11 um2 (an estimate from the kit's common
logic cells) and the scan flip-flop ``SDFHx1_ASAP7_75t_L`` at 0.36 um2.

============================================  ===================================  ===============
item                                          arithmetic                           result
============================================  ===================================  ===============
flip-flops after the scan swap                24,000 x 0.36 um2                    8,640 um2
other cells                                   30,000 x 0.11 um2                    3,300 um2
SRAM macros                                   8 x 33.25 um x 46.8 um               12,449 um2
total                                         sum of the three                     24,389 um2
outline area at 46% utilization               24,389 um2 / 0.46                    53,020 um2
width                                         sqrt(53,020 um2 / 1.3) = 202 um      200 um
height                                        53,020 um2 / 200 um                  265 um
============================================  ===================================  ===============

All of these are estimates. At RTL freeze the measured area replaces them, and the outline derived from it
is entered in this section. On the estimated outline the SRAM band takes two rows of 46.8 um, which leaves
about 170 um of height for the two slices. A row of four macros takes 133 um of the width, which leaves
about 67 um for the two channels and the east strip. At one pin per 48 nm track, the ``agg_*`` pins need
54 um of the west edge, each half of the east edge needs 49 um for its 1,025 pins, and the ``pd_*`` pins
need 54 um of the north edge.

The delay line is far deeper than it needs to be. A bank takes a write every second cycle. At the distance
given in Delay line a word waits while its bank takes three more writes, and at most four of the bank's 64
words hold live data. The largest odd distance that the latency limit allows is 15, at which eight words
are live.

With the SRAM power assumed in Power grid, a macro draws 8.6 mA at 0.7 V, about 5.5 uA/um2 over its
area. A bump of one rail serves 2,500 um2 of its array, and a bump over the SRAM band carries about
14 mA (estimate). The strap share of the IR budget holds only if every strap crossing under a pad is a
feed point.

The clock insertion cap also bounds what on-chip variation costs on paths across the block boundary. With
the 5% derates of Timing on 350 ps of clock path on each side of a port, a path between the block and a
neighbouring flip-flop loses up to 35 ps on top of the setup uncertainty. This is an estimate for a
neighbour with the same insertion delay.

RTL freeze and outline
----------------------

The RTL is frozen at commit d2535af, with ``PARSE_DEPTH`` 96 and latency 11. After freeze an RTL change
needs a reason from a report, a review or a failing test, and is recorded in runs/.

The outline follows from the measured area of that RTL (run 2 in runs/).

==========================================  ==================================  =================
item                                        arithmetic                          result
==========================================  ==================================  =================
cells after the scan swap                   floorplan report                    12,794 um2
SRAM macros                                 8 x 33.25 um x 46.8 um              12,449 um2
total                                       sum of the two                      25,243 um2
core area at 46% utilization                25,243 um2 / 0.46                   54,876 um2
core width                                  sqrt(54,876 um2 / 1.3)              205.47 um
core height                                 1.3 x width, in whole 0.27 um rows  267.03 um
core height with the macros on M4 tracks    one row less                        266.76 um
die                                         core plus a 1.08 um margin a side   207.63 x 268.92 um
==========================================  ==================================  =================

The height is one row below 1.3 times the width, so that the SRAM band, flush with the north edge, puts
every macro pin on an M4 track. The utilization at the floorplan is then 46.1%.

Two changes to the RTL followed freeze, both because the sign-off's rtl check could not elaborate the
sources: the realigners decode their digit selects from a one-hot shift, and the delay line keeps its
marker stages in packed arrays (run 8). Neither changes the function. The netlist after them is placed in
the frozen outline at 46.3%.

Placed cell count
-----------------

The first figure of about 50,000 placed instances rested on an estimate of the synthesized logic alone,
and synthesis at ``PARSE_DEPTH`` 96, the bottom of its range, already gives more. The layout adds port
buffers, the clock structure, timing repair and hold delay cells. The corrected plan takes the measured
parts of run 9 and holds the hold delay cells at 5% of the placed cells.

=========================================  =========================================  ===========
item                                       derivation                                 cells
=========================================  =========================================  ===========
synthesized logic                          synthesis at ``PARSE_DEPTH`` 96, 24,023    58,790
                                           flip-flops and 59 clock gates
port buffers                               one on each buffered port bit              2,295
clock gate copies and tree buffers         8 x 8 regions, clusters of up to 32        1,489
                                           registers
repair buffers and restructured logic      setup, slew and capacitance repair         11,576
subtotal                                   sum of the four                            74,150
hold delay cells                           5% of the total                            3,900
planned placed cells                       74,150 / 0.95                              78,000
=========================================  =========================================  ===========

Of these parts the hold delay cells are the least predictable, so the plan carries a tolerance on them
alone. A routed layout meets the plan when its placed cells lie between the subtotal with no hold delay
cells (74,150) and the subtotal with hold delay cells at twice their planned share, 74,150 / 0.90 = 82,389.
That is 4.9% below to 5.6% above the plan. ``make check-count`` fails a layout outside this range, and
gives the ratio to the requirements' 50,000 beside it. ``make count-breakdown`` gives the placed cells of a
layout by origin.

Release 1.1
-----------

Release 1.1 adds the TTL expired flag to release 1.0 as an engineering change order (ECO) on release 1.0's
routed database. The sources and the flow of release 1.0 are not changed, so that make rebuilds its final
database byte for byte. The change is held as two patches in ``eco/``, one for the RTL and one for the
reference model and the testbench, and make applies them to a copy of the sources under ``build/``.
Release 1.0 has no spare cells, so the ECO is an all-layer change that keeps the placement: no start cell
moves, and new cells take free sites.

The ECO runs in these steps:

1. The patched copy is synthesized with the same script. Its register list must hold every register of
   release 1.0 under the same name, and the ECO stops otherwise. The registers it adds are the flag's own.
2. The fan-in cones of the added registers, and of the output ports that they reach, are taken from that
   netlist down to registers, clock gates, macros and ports, whose names the database shares. Gate and
   net names are new. Flip-flops come in as their scan twins.
3. In release 1.0, bit 13 of each ``hv*_data`` port is a tie cell behind the port buffer. The buffer stays
   and takes the new flip-flop's output, and the tie cell, which then drives nothing, is removed.
4. New cells start at the mean place of the cells on their nets and are legalized with every start cell
   locked.
5. Each new flip-flop joins the leaf net of the nearest register behind a copy of its own clock gate, and
   takes its scan enable from that register.
6. While the chains differ in length, only the shortest take a new flip-flop, the nearest pair of flip-flop
   and chain first, after the chain member nearest to it that is not the chain's last. The chains then
   still differ by one at most, and scan pins and chain ends stay where they are. Each new scan link ends
   in a hold delay cell beside the scan input that it feeds, since a new flip-flop hangs on another clock
   gate copy than its chain neighbours. A flip-flop more than 40 um from its place in the chain reaches it
   through a buffer each way, placed at the driving end.
7. The wires of every net whose pins changed are removed, and those nets are routed again by incremental
   global and detailed routing. Release 1.0's last stage then adds fill and supplies, extracts the
   parasitics and writes the views, and the GDS is merged as for release 1.0.

The ECO's sign-off compares its layout with release 1.0's final database for outline, pins, pin order,
placement and clock tree, and proves its netlist equal both to the patched RTL and to the netlist of the
patched synthesis.
