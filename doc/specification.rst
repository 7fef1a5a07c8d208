==========================
Acetate-PIM specification
==========================

Acetate-PIM pairs a packet seen at one tap with the same packet seen at another tap after tunnel
encapsulation or NAT44. Each packet arrives as its first 192 bytes in three 512-bit beats. We find
the innermost IP header, build a fixed 50-byte key from fields that encapsulation does not change,
and take a 32-bit digest of it. A second digest is formed as if the NAT table had restored the
original address and port. Each digest is looked up in its own table of recent packets, and a hit
written by another tap leaves the block as a 128-bit match record.

The block is one flat level in ASAP7 with eight SRAM macros, about 44,000 placed cells and an
L-shaped outline. It runs at 1.0 GHz (``clk_hi``, mode ``full``) or 625 MHz (``clk_lo``, mode
``reduced``) at SS, 0.63 V, 100 C, and has a third mode ``shift`` for scan. Throughput is one packet
per three core cycles in both rate modes (333 and 208 Mpps). A second grade (release 2.0) runs
every clock 1.2 times as fast on the same outline (section "Speed grade at 1.2 GHz"). Release
3.0 puts release 2.3's function on a rectangle of the L's height (section "Rectangular die
(release 3.0)").

The ports and registers are specified in the Acetate-PIM interface document. Clock, reset and
placement requirements for the neighbours are in the Acetate-PIM integration notes.


Packet framing
==============

Packet byte *j* (0 to 191) is beat *j*/64, bits ``8*(j%64)+7 .. 8*(j%64)`` of ``s_axis_tdata``.
Multi-byte fields are in network order. The tap number and the timestamp are taken from ``tuser``
of the first beat only.

A packet is exactly three beats, the third with ``tlast``. The ingress frames on ``tlast`` and
never on a beat count alone:

- A packet whose ``tlast`` comes on beat 1 or 2, or after beat 3, is dropped and counted once in
  MISFRAMED. Beats after the third are taken and discarded until ``tlast``.
- After the core reset and the digest-table clear, the ingress discards every beat up to and
  including the first beat with ``tlast``, because the capture block may be partway through a
  packet. These beats are not counted. A testbench therefore starts with one flush beat that has
  ``tlast`` set.
- ``s_axis_tready`` is 1 whenever the core is out of reset and the clear is done. The pipeline
  never stalls, so back-pressure on ``m_axis`` never reaches the ingress.


Parser
======

The parser finds the inner L3 offset ``l3_off``, the inner IP version and an error flag. It reads
the outer headers in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Header
     - Rule
   * - Outer Ethernet
     - Destination, source, type. Up to two VLAN tags (type 0x8100 or 0x88A8, 4 bytes each). A
       third tag leaves the type at 0x8100, which is unsupported.
   * - Outer type
     - 0x0800 IPv4, 0x86DD IPv6, 0x8847 MPLS, anything else unsupported.
   * - MPLS
     - Up to four labels of 4 bytes. The label with the S bit (byte 2, bit 0 of the label) is the
       last. The nibble after it selects IPv4 (4) or IPv6 (6), anything else is unsupported. No S
       bit within four labels is unsupported.
   * - Outer IPv4
     - Version 4, IHL of 5 or more (else malformed). Protocol at byte 9, L4 at IHL*4. IHL up to 15
       is accepted when the packet carries a tunnel.
   * - Outer IPv6
     - Version 6. Next header at byte 6, L4 at 40. No extension headers are followed, so an
       extension header means no tunnel.
   * - VXLAN
     - UDP with destination port 4789. Inner Ethernet at L4 + 16.
   * - GENEVE
     - UDP with destination port 6081. Option length = (byte L4+8, bits 5:0) * 4. Protocol at L4+10.
       0x6558 gives inner Ethernet, 0x0800 or 0x86DD inner IP, both at L4 + 16 + option length.
       Other protocols are unsupported.
   * - GRE
     - Protocol 47. Byte 0 holds C (bit 7), K (bit 5) and S (bit 4). Version (byte 1, bits 2:0)
       must be 0, else unsupported. Header length 4 + 4*(C+K+S), protocol at byte 2, decoded as
       for GENEVE.
   * - No tunnel
     - Any other outer IP packet (TCP, other UDP ports, ICMP, extension headers). The outer IP
       header is the inner one.
   * - Inner Ethernet
     - Up to two VLAN tags, then 0x0800 or 0x86DD, anything else unsupported (MPLS included).
   * - Inner IP
     - The version nibble must match the type that selected it (EtherType, MPLS nibble, GENEVE
       or GRE protocol), else malformed. IPv4 needs IHL 5 to 12: below 5 is malformed, above 12
       unsupported, because the L4 fields would leave the window.

A packet has a parse error when it is unsupported, malformed or too deep (``l3_off`` greater than
``MAX_INNER_OFFSET``). It still counts in PACKETS, counts in PARSE_ERRORS, and makes no lookup, no
insertion and no record. The three kinds are not told apart outside the parser.

We settled four points that the header rules leave open:

- The outer IP version nibble is checked against its type as well, so a wrong nibble is
  malformed at either level.
- Header bytes beyond byte 191 read as zero, in the parser as in the aligner.
- Offsets are computed without wrapping. ``MAX_INNER_OFFSET`` is at most 144, so an 8-bit
  ``l3_off`` cannot hold every offset the headers can produce (GENEVE alone adds up to 252 bytes
  of options). The parser must flag every offset above ``MAX_INNER_OFFSET`` before it is cut to
  8 bits.
- The outer IPv4 fragment offset is not read, so the outer L4 and tunnel headers of every fragment
  are decoded as those of a first fragment.

Every offset is even, so the aligner shifts in 2-byte steps. ``MAX_INNER_OFFSET`` is a parameter
of 96 to 144 bytes (even), planned at 128.


Window and key
==============

The aligner copies packet bytes ``l3_off`` to ``l3_off + 63`` into a 64-byte window ``W``. Bytes
beyond 191 read as zero. The L4 header starts at ``rel`` = IHL*4 (IPv4) or 40 (IPv6). The L4 kind
is TCP (6), UDP (17) or other. An IPv4 packet with a non-zero fragment offset has no L4 fields.

The key is 50 bytes, byte *k* at ``key[399-8k -: 8]``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Field
   * - 0..15
     - Source address. IPv4 in the mapped form: bytes 0..9 zero, 10..11 0xFF, 12..15 the address
   * - 16..31
     - Destination address, same form (IPv4 address at 28..31)
   * - 32..33
     - Source port (zero for other L4 and for fragments)
   * - 34..35
     - Destination port (likewise)
   * - 36
     - IPv4 protocol or IPv6 next header
   * - 37..39
     - IPv4: 0x00 and the 16-bit identification. IPv6: four zero bits and the 20-bit flow label
   * - 40..41
     - IP payload length. IPv4: total length - IHL*4, modulo 2^16. IPv6: payload length
   * - 42..49
     - TCP: sequence and acknowledgment numbers. UDP: the first 8 payload bytes, with byte *i*
       forced to zero when *i* >= UDP length - 8 (a UDP length below 8 counts as no payload).
       Other L4 and fragments: zero

Checksums, TTL, hop limit and traffic class are left out because NAT and tunnel endpoints change
them. The payload length, the acknowledgment number and the UDP payload bytes are in the key so that
the packets of one flow have different keys. Without them an IPv6 UDP flow, or a run of TCP pure
acknowledgments, gives one key for every packet, and a late copy pairs with the wrong original.

A UDP datagram shorter than 8 payload bytes is followed by Ethernet padding in a native frame, but
by other bytes (a trailer, or the next header of the outer packet) in a tunnel. The key therefore
zeroes the bytes beyond the UDP length, and both copies give one key.


Digests
=======

The inner digest ``D_in`` is CRC-32C over the 50 key bytes in order, each byte least significant
bit first (the reflected form, polynomial 0x82F63B78), with initial value 0 and no final XOR.

Check value: the CRC of the nine ASCII bytes ``123456789`` by this definition is **0x58E3FA20**.
The usual CRC-32C check value 0xE3069283 belongs to the initial value 0xFFFFFFFF with a final XOR,
which is a different function.

With a zero initial value and no final XOR the CRC is linear over GF(2), ``crc(a ^ b) = crc(a) ^
crc(b)``. The standard CRC is affine instead, and the XOR update below would then miss by the CRC
of an all-zero key, so the translated table would never hit.

When the translation table hits, the translated-back digest is

  ``D_back = D_in ^ crc(delta)``

where ``delta`` is a 50-byte key that is zero except for the difference between the key's
translated field and the original value from the table:

- Source keying: address difference at bytes 12..15, port difference at 32..33.
- Destination keying: address difference at bytes 28..31, port difference at 34..35.

Without a hit, ``D_back = D_in``. ``crc(delta)`` is a fixed 32x48 matrix over GF(2) applied to the
48-bit difference {address[31:0], port[15:0]}, one matrix for each keying. Column *n* is the CRC of
``delta`` with only bit *n* of the difference set. The columns, from bit 47 (address bit 31) down to
bit 0 (port bit 0), are:

.. list-table:: Source keying
   :widths: 12 12 12 12 12 12 12 12

   * - 7fb2b8d1
     - bd2f6710
     - 5e97b388
     - 2f4bd9c4
     - 17a5ece2
     - 0bd2f671
     - 871f4040
     - 438fa020
   * - 19e65dde
     - 0cf32eef
     - 848fac0f
     - c0b1ed7f
     - e2aecdc7
     - f3a15d9b
     - fb2695b5
     - ff6571a2
   * - 92157069
     - cbfc834c
     - 65fe41a6
     - 32ff20d3
     - 9b89ab11
     - cf32eef0
     - 67997778
     - 33ccbbbc
   * - bd8c7e90
     - 5ec63f48
     - 2f631fa4
     - 17b18fd2
     - 0bd8c7e9
     - 871a588c
     - 438d2c46
     - 21c69623
   * - ad045557
     - d47411d3
     - e8cc3391
     - f69022b0
     - 7b481158
     - 3da408ac
     - 1ed20456
     - 0f69022b
   * - 790606ff
     - be753807
     - ddcca77b
     - ec1068c5
     - f4fe0f1a
     - 7a7f078d
     - bfc9b8be
     - 5fe4dc5f

.. list-table:: Destination keying
   :widths: 12 12 12 12 12 12 12 12

   * - 8473058e
     - 423982c7
     - a3eafa1b
     - d3034675
     - eb779842
     - 75bbcc21
     - b82bdd68
     - 5c15eeb4
   * - 9957c0a6
     - 4cabe053
     - a4a3cb51
     - d0a7ded0
     - 6853ef68
     - 3429f7b4
     - 1a14fbda
     - 0d0a7ded
   * - de6b9d0b
     - edc3f5fd
     - f417c186
     - 7a0be0c3
     - bff3cb19
     - dd0fdef4
     - 6e87ef7a
     - 3743f7bd
   * - 8542ba6d
     - c057664e
     - 602bb327
     - b2e3e2eb
     - db87ca0d
     - ef35de7e
     - 779aef3f
     - b93b4ce7
   * - b13145f8
     - 5898a2fc
     - 2c4c517e
     - 162628bf
     - 89e52f27
     - c604aceb
     - e1f46d0d
     - f20c0dfe
   * - 2a03aaa3
     - 97f7ee29
     - c90dcc6c
     - 6486e636
     - 3243731b
     - 9bd782f5
     - cf1dfa02
     - 678efd01

Each output bit XORs 18 to 36 difference bits, a tree of six XOR2 levels, and the XOR with
``D_in`` makes seven. The model prints these columns with ``python3 -m model.correction``.

The reference model checks on random flows, for both keyings, that ``D_back`` of a packet after NAT
equals ``D_in`` of the same packet before NAT.


Sampling
========

A packet is sampled when it has no parse error, CONTROL.match_en is 1, and
``SAMPLE_LO <= D_back <= SAMPLE_HI`` (unsigned). This one decision enables the lookup and the
insertion in both digest tables.

The range is tested on ``D_back`` and not on ``D_in``. The range is the same at every tap, and
``D_back`` of a translated copy equals ``D_in`` of its original, so both copies fall on the same
side of the range. Had we sampled on ``D_in``, a pre-NAT copy inside the range would have a post-NAT
copy whose ``D_in`` is almost always outside it, and the pair would be lost.


Translation table
=================

The translation table holds NAT44 mappings written by the host. It applies only to packets with an
IPv4 inner header and no parse error, and only while CONTROL.nat_en is 1.

The keyed field is chosen from the key before the set index is registered:

1. Source keying when ``(src & POOL_MASK) == (POOL_PREFIX & POOL_MASK)``. The address is the
   source address, the port the source port.
2. Otherwise destination keying when the same holds for the destination.
3. Otherwise there is no lookup.

Source keying finds outbound packets after source NAT and answers from a server behind destination
NAT. Destination keying finds replies to source-NAT flows and requests to a destination-NAT server.
One entry serves both directions of a flow, and each packet makes one read.

The set index is ``a[31:24] ^ a[23:16] ^ a[15:8] ^ a[7:0] ^ p[15:8] ^ p[7:0] ^ proto`` over the
keyed address *a*, port *p* and the protocol. The table has 256 sets of 4 ways, one 256x128 macro
per way.

.. list-table:: Translation entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127
     - Valid
   * - 126:104
     - Spare, written 0
   * - 103:96
     - Protocol
   * - 95:80
     - Translated port (as seen in the public pool)
   * - 79:48
     - Translated address
   * - 47:16
     - Original address
   * - 15:0
     - Original port

The 80-bit compare field ``entry[127:48]`` is compared with ``{1, 23'b0, proto, port, addr}``.
The lowest-numbered matching way wins. The packet's own flow reference is ``{set, way}`` (10 bits)
on a hit and 0 otherwise; bit 11 of the record tells the two apart. NAT_HITS counts every hit,
sampled or not. Packets without ports (ICMP, fragments) look up with port 0.

A core reset leaves the translation table as it is, because its entries belong to the host. The
host clears it by command after power-up, before it sets nat_en.


Digest tables and records
=========================

The inner table is indexed by ``D_in``, the translated table by ``D_back``. Each has 256 sets of 2
ways, one 256x64 macro per way. The set index is ``digest[7:0]`` and the tag ``digest[24:8]``.

.. list-table:: Digest entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62:46
     - Tag
   * - 45:42
     - Tap
   * - 41:10
     - Timestamp
   * - 9:0
     - Flow reference of the packet that wrote it

A table hits when a valid way has an equal tag and a tap other than the packet's own. The lowest
way wins. A sampled packet is looked up in both tables and then inserted in both, each at its own
index, as ``{1, tag, own tap, own timestamp, own flow reference}``. The insert goes to the first
invalid way, else to the way with the older timestamp. Way 0 is older when ``(ts0 - ts1) mod 2^32
>= 2^31``, so the comparison works across the timestamp wrap, and a tie replaces way 0.

A sampled packet goes into both tables because a packet seen before NAT must be found later by its
translated copy, whose ``D_back`` indexes the translated table. A packet that meets no NAT has
``D_back = D_in`` and hits the same partner in both tables.

One record is emitted when either table hits. A second record follows only when both tables hit and
the partners differ in (tap, timestamp). With both tables naming the same partner, the record takes
the partner's flow reference from the translated table's entry.

.. list-table:: Match record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 127:96
     - Own timestamp
   * - 95:64
     - Partner timestamp
   * - 63:32
     - Own ``D_back``
   * - 31:22
     - Partner flow reference
   * - 21:18
     - Own tap
   * - 17:14
     - Partner tap
   * - 13
     - Inner hit (the partner was found in the inner table)
   * - 12
     - Translated hit (the partner was found in the translated table)
   * - 11
     - Own translation hit
   * - 10
     - Second record of a pair
   * - 9:0
     - Own flow reference

.. list-table:: Records per sampled packet
   :header-rows: 1
   :widths: 40 60

   * - Hits
     - Records
   * - Neither table
     - None
   * - Inner only
     - One, bits 13:12 = 10
   * - Translated only
     - One, bits 13:12 = 01
   * - Both, same partner
     - One, bits 13:12 = 11
   * - Both, different partners
     - Two. First the translated table's partner (13:12 = 01, bit 10 = 0), then the inner table's
       (13:12 = 10, bit 10 = 1)

Records enter a 16-entry FIFO in packet order and leave on ``m_axis``, one beat each with ``tlast``
set. The 16 entries include the record shown on ``m_axis``. A record is written at edge 7 against
the occupancy at the start of that cycle, so a record that finds 16 records held is dropped and
counted in RECORDS_DROPPED even when one leaves on ``m_axis`` at the same edge. Of two records from
one packet with one free entry, the first is kept and the second dropped.


Pipeline and slot schedule
==========================

The core runs in slots of three cycles. A slot phase counter ``phase`` (0, 1, 2) is cleared by the
core reset and runs freely after it. A slot start is an edge at which ``phase`` goes from 2 to 0.

A packet that has taken its third beat waits in a holding register and enters the pipeline at the
next slot start. The next packet's third beat can land on that same edge, so the holding register
is loaded and emptied at one edge. From the slot start the pipeline has a fixed latency, never
stalls, and every table access of a packet falls on a fixed phase.

The ingress keeps four banks: one for each of the first two beats, the holding register, loaded
with all three beats at the third, and the packet register, loaded from it at the slot start.
Bytes 0 to 11 (the outer MAC addresses) and bytes beyond ``MAX_INNER_OFFSET + 63`` are never read,
so they are not stored. The front end then takes five edges (``FRONT_LATENCY``), counted from the
slot start:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - Packet register loaded
   * - 1
     - Parser stage 1: outer Ethernet, VLAN tags, MPLS labels and outer IP, outer L4 position
   * - 2
     - Parser stage 2: VXLAN, GENEVE or GRE decoded at every possible L4 position, window base
       registered in 4-byte steps from byte 12
   * - 3
     - Parser stage 3: inner Ethernet read at the base. Aligner coarse shift to the base
   * - 4
     - Parser stage 4: inner IP checks, L4 position. Aligner fine shift of 0, 2, 4 or 8 bytes into
       the 64-byte window
   * - 5
     - Normalizer: key registered, ``key_valid``

The packet register is reloaded at the next slot start, so every read of the packet, the coarse
shift included, must fall within the three cycles after it is loaded. The coarse shift therefore
uses the base from parser stage 2, and the fine shift works on its 72-byte result. An inner
Ethernet header leaves the inner IP header 0, 4 or 8 bytes past the base (no, one or two tags),
and an inner IP header without one starts 2 bytes past it.

Edge 0 is the edge at which the translation set index is registered. The translation read, its
way compare and the digest-table hit form a dependent chain of seven cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - Keyed field chosen, translation set index registered
   * - 1
     - Four translation macros read
   * - 2
     - 80-bit compare in each way, way select, hit and original fields registered
   * - 3
     - ``D_back`` registered (correction XOR tree)
   * - 4
     - Sample range compare (between edges 3 and 4), both digest-table set indexes registered
   * - 5
     - Both ways of both digest tables read
   * - 6
     - Tag and tap compare registered, insert way chosen
   * - 7
     - Hits registered, records built, inserts written (the macros capture the write at edge 7)

Edge 0 is the sixth edge after the slot start, so a record is written into the FIFO 13 edges after
the slot start that took its packet. The next packet reads the digest tables at its own edge 5,
which is edge 8 of this packet, after the write at edge 7, so no bypass is needed. Reads, writes
and host accesses of a digest table fall on three different phases (edges 5, 7 and 6). The
translation table has one read per slot, at the phase of edge 1, and gives the other two phases to
host reads and writes. A clear takes one set per slot. The digest-table clear after a core reset
writes in the phase of the inserts, because no packet is accepted until it is done. Assertions in
the RTL check the seven cycles and at most one access per macro per cycle.

The inner table runs in step with the translated one, with its index held from the digest stage, so
that both hits are known at edge 7.


Configuration and host commands
===============================

The registers live in the ``hclk`` domain. The configuration (CONTROL, SAMPLE_LO, SAMPLE_HI,
POOL_PREFIX, POOL_MASK, 130 bits) reaches the core by a request and acknowledge handshake, all bits
at one core edge. A transfer starts after every configuration write and after the hclk reset ends.
STATUS.cfg_pending is 1 while a write has not yet reached the core.

The core's copy of the configuration has no reset and is loaded only by a transfer. A transfer that
arrives while the core is in reset or clearing is still carried out, so a core reset alone leaves
the configuration in force and needs no transfer of its own. At power-up the core's copy is
undefined until the first transfer, so ``hresetn`` must be released no later than ``rst_n``. The
transfer that follows the hclk reset then lands within the digest-table clear, long before the
first packet is accepted.

A configuration change reaches packets at a slot boundary of its own. A packet in flight during the
change can use the old values for translation (edge 0) and the new ones for sampling (edge 4).

Host table commands (read, write, clear) are carried to the core with their data and executed at
the host phases of the table. They are refused (result 1) while the core is in reset or clearing,
and a refusal takes priority over a bad command. The interface document gives their codes, results
and timing.


Clocking
========

``pim_clock_mux`` joins three legs in one AO222x2 cell:

  ``core_clk = g_hi & ~test_mode  |  g_lo & ~test_mode  |  scan_clk & test_mode``

``g_hi`` and ``g_lo`` are ICGx4 outputs, and ``~test_mode`` comes from one inverter. ``test_mode``
is static in every mode, so the join is glitch-free, and a functional clock that the tester leaves
high during shift cannot block ``scan_clk``. The ICGs' test enables are tied to 0. The ``hclk``
tree has its own join, ``hclk_core = AO22x2(hclk, ~test_mode, scan_clk, test_mode)``.

Each functional leg works on the falling edge of its own clock:

- ``clk_sel`` enters through a two-flop falling-edge synchronizer.
- The gate enable is a falling-edge register, so the ICG's enable changes only while its clock is
  low.
- One ownership token passes between the legs by a four-phase handshake (give and take). Both
  signals cross through two-flop falling-edge synchronizers.
- A leg enables its gate only while it holds the token and is wanted. It offers the token only
  after its gate enable has been low for one falling edge.

The two gates are therefore never on together, and a gate turns on or off only while its clock is
low. No core clock pulse is shorter than the high phase of the faster clock (500 ps). A reversal of
``clk_sel`` during a switch completes the switch first and then starts the reverse one. During a
switch from a settled state the core clock stays low from the last pulse of the old clock to the
first pulse of the new one:

.. list-table:: Pause during a switch
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - clk_hi to clk_lo
     - clk_lo to clk_hi
   * - Old gate enable low, offer at the next falling edge
     - 1 x 1.0 ns
     - 1 x 1.6 ns
   * - Give through the new leg's synchronizer (up to 3 falling edges)
     - 3 x 1.6 ns
     - 3 x 1.0 ns
   * - Token taken, then new gate enable set, at the next two falling edges
     - 2 x 1.6 ns
     - 2 x 1.0 ns
   * - First rising edge of the new clock
     - 0.8 ns
     - 0.5 ns
   * - Pause, at most
     - 9.8 ns
     - 7.1 ns

In the 1.2 GHz grade the same steps give at most 8.2 ns (``clk_hi`` to ``clk_lo``) and 5.9 ns back.

A leg also offers the token only after the previous handshake has returned to idle, and its gate
is already off while it waits. When ``clk_sel`` changes again before the previous switch has
settled, the pause therefore includes that wait. The clock mux unit testbench sweeps such
reversals over the whole switch, and its longest pause was 30.8 ns, with every synchronizer
resolving in two edges. A flop that resolves a cycle late lengthens the wait, so the reset lengths
below allow 40 ns. Both source clocks must run while a switch is pending. The forwarded clocks
``s_axis_aclk`` and ``m_axis_aclk`` are the mux output, so the neighbours pause with the core and
see exactly its edges. No generated clock is defined at the mux output. Each rate mode selects its
clock by case analysis on the mux's gating cells.

The ``clk_lo`` gate enable reaches the host as STATUS.clk_lo_active through a two-flop ``hclk``
synchronizer. From release 1.1 (ECO 1) it passes an AND with ``~test_mode`` ahead of that
synchronizer, so the bit reads 0 whenever ``test_mode`` is 1, where the core runs on ``scan_clk``.
``test_mode`` is static, so the mask adds no crossing and cannot glitch. In release 1.0 the bit
was the gate enable alone: in test mode it read 1 with ``clk_lo`` running and ``clk_sel`` at 1,
and was undefined while ``clk_lo`` had not run since power-up.

The insertion budget from ``clk_hi`` or ``clk_lo`` to the register clock pins is 350 ps, of which we
plan 55 ps for the port driver and trunk, 75 ps for the mux (ICGx4 and AO222x2) and 220 ps for the
tree. One tree is built from the AO222 output and serves both rate modes. The mux and tree cells
are SLVT and count in the SLVT share of at most 25%. Clock wires run on M5 to M7.


Resets
======

Registers that need a reset have a synchronous one, because no ASAP7 scan flop has an asynchronous
one. Nothing in the block has an asynchronous reset, the clock mux and the reset synchronizers
included. With ``test_mode`` at 1, where ``scan_clk`` clocks both domains, each reset must be low
for at least 16 ``scan_clk`` cycles.

Core reset
----------

``rst_n`` reaches the mux legs only through a two-flop falling-edge synchronizer in each leg. While
its synchronized reset is active the ``clk_hi`` leg behaves as if ``clk_sel`` were 0, and the
``clk_lo`` leg parks. One falling edge after its gate enable is low, it drops its token, offers one
to the ``clk_hi`` leg and acknowledges any offer from it, all at one edge. The ``clk_hi`` leg takes
every token offered, so whatever the state before, power-up included, it ends with the only token.
From the fourth falling edge of ``clk_lo`` with ``rst_n`` low the core clock has no short pulse and
runs on ``clk_hi`` once that leg holds the token. Before that, at power-up, both gates can be on,
and the core clock and the forwarded clocks can carry short pulses. After a park the
``clk_lo`` leg takes only an offer that rises again, so a late copy of an old offer cannot make a
second token.

The core reset is ``rst_n`` through a three-flop synchronizer on the core clock, with synchronous
assertion and release. It asserts three core edges after ``rst_n`` falls and releases three core
edges after ``rst_n`` rises. Every core register sees the reset change at one clean edge, and the
macros' chip enables come from registers that the reset clears. A core reset during a host write
to the translation table therefore either lets the write complete or stops it before the macro's
edge, never halfway. After the release the core clears both digest tables, writing every way with 0,
one set per slot for 256 slots, and then raises ``core_ready`` and ``s_axis_tready`` at the 767th
core edge after the release, so a beat can first be taken at the 768th. With ``clk_sel`` = 1 the
legs switch back to ``clk_lo`` as soon as they see ``rst_n`` high, so the release can come on either
clock, and the switch adds one pause of up to 40 ns, because the ``clk_lo`` leg first returns the
handshake of its park to idle.

``s_axis_tready`` and ``m_axis_tvalid`` are forced to 0 by the synchronized core reset, and
``s_axis_tready`` also during the clear, so no port accepts or offers a transfer while the logic
behind it is in reset.

The minimum length of ``rst_n`` follows from the worst case, ``rst_n`` falling as a long pause of
the core clock begins. The pause (40 ns allowed, above) is followed by up to four core edges for the
synchronizer to assert (6.4 ns on ``clk_lo``) and three clocked reset cycles (4.8 ns), 51.2 ns or
32 cycles of ``clk_lo`` in all. In reset the legs move to ``clk_hi``, which only shortens the last
two steps. We require ``rst_n`` low for at least **64 cycles of** ``clk_lo`` (102.4 ns) with both
source clocks running, twice that figure. Every low pulse of ``rst_n`` must meet it, and a shorter
pulse is not supported.

hclk reset
----------

``hresetn`` enters a two-flop synchronizer in the ``hclk`` domain, with synchronous assertion and
release, so the internal reset follows the pin by two ``hclk`` edges and lasts at least as long as
``hresetn`` less one ``hclk`` cycle. The reset drops any request that the ``hclk`` side has up
toward the core, but the core side can still catch it at the end of a clock pause and carry it out.
The ``hclk`` side starts nothing new until it sees the core side idle, so the internal reset must
last until a caught request shows as busy, or the request data could change under the core. That
takes the pause (40 ns), two core edges to set busy (3.2 ns on ``clk_lo``) and up to three ``hclk``
edges to return it (12 ns). With the cycle lost to the synchronizer, ``hresetn`` needs 59.2 ns, 14.8
``hclk`` cycles, and we require at least **16 hclk cycles**.

A write whose data phase ends in the two edges before the internal reset still loads the
registers, with whatever ``hwdata`` then holds, and the reset then returns them to their reset
values. What such a write starts toward the core is held back until the synchronizer has sampled
the pin at the write's last edge. The command request rises two ``hclk`` edges after it is taken,
at the CMD write's last edge. The configuration and snapshot requests are taken one edge after
their write and rise one edge later. An internal reset that comes first withdraws the request
before the core side can see it. A transfer whose data phase has not ended when ``hresetn`` falls
therefore has no effect. The slave ends a transfer that is still in its data phase when the
internal reset asserts with OKAY and no effect, so ``hreadyout`` is high during the reset. The
first transfer after ``hresetn`` rises, below, is held by the reset for one cycle at most, so the
slave also ends a recorded transfer that the reset holds for a second cycle. Only the power-up
state of the address phase registers can give one, and without this rule a bus whose ``hready``
follows ``hreadyout`` would keep it recorded through the reset and perform it afterwards.

The AHB address phase register samples ``hsel & htrans[1] & hready`` at every edge and has no
reset, because AMBA requires IDLE during reset. The first access after ``hresetn`` rises is
therefore recorded, and ``hreadyout`` stays low until the internal reset ends. The transfer then
completes normally.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Pipeline, holding register, record FIFO and counters cleared. Records in the FIFO are lost.
       Digest tables cleared after the release. Translation table, the core's configuration, the
       snapshot bank and the registers kept, so the counter registers show the last snapshot until
       the next one. A command in flight completes with result 1 whether or not its access was
       made, and a retry repeats it with the same outcome. The ingress drops the packet it was
       taking and waits for the next ``tlast``.
   * - ``hresetn`` alone
     - Registers return to their reset values, the counter registers included, and the
       configuration transfer that follows puts those values into the core within 32 ``hclk``
       cycles of the internal reset ending. Traffic continues meanwhile with the old
       configuration. A command in flight is carried out if the core has seen it, and its result is
       lost. CMD_STATUS.busy then reads 1 after the reset until the core has finished it. Tables,
       the core's counters and the snapshot bank are kept.
   * - Both
     - As both rows. At power-up ``hresetn`` must rise no later than ``rst_n``.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Crossing
     - Direction
     - Method
   * - Configuration, 130 bits
     - hclk to core
     - Request and acknowledge, data held in ``hclk`` registers while the request is up
   * - Table command {op, table, set, way, data}
     - hclk to core
     - Four-phase handshake, two-flop synchronizers
   * - Command response {result, data}
     - core to hclk
     - Same handshake, data held in core registers until the next response
   * - Counter snapshot
     - hclk to core, back
     - Same handshake. The core copies every counter into a held bank at one edge, and the
       ``hclk`` side copies the bank into the counter registers when the acknowledge arrives
   * - ``core_ready``, ``clk_lo_active``
     - core to hclk
     - Two-flop synchronizers
   * - ``clk_sel``, ``rst_n``
     - into each mux leg
     - Two-flop falling-edge synchronizers
   * - Token give and take
     - between the legs
     - Two-flop falling-edge synchronizers

Data words cross without synchronizers, because each is stable from before its request or
acknowledge is seen until the handshake has returned to idle. A reset on either side leaves each
handshake consistent:

- A request rises one or two ``hclk`` edges after it is taken (Resets, hclk reset). An ``hclk``
  reset drops it at once. A request that the core side has seen is still carried out there and its
  response is discarded. No new request starts until the core side reports idle.
- While the core is in reset its side answers every request at once, also one that was waiting
  for the core. A command gets result 1 and no access. A snapshot gets no copy, so the counter
  registers take the bank as it was, the last snapshot taken outside a core reset (undefined after
  power-up). A configuration transfer is still loaded.

Every crossing is bounded in the SDC of each mode by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, never by clock groups. The core is on ``clk_hi`` in ``full`` and on
``clk_lo`` in ``reduced``, so each mode bounds the ``hclk`` crossings against its own core clock.


Scan and clock gating
=====================

Every functional register is a scan flop. The flops are swapped after the floorplan and stitched
by location after the first global placement into 16 chains of at most 1,000 flops. No chain mixes
the core and ``hclk`` domains. The flops of ``pim_clock_mux`` and of the reset synchronizers make
the clocks and resets, so they stay off the chains. The scan stitch stage writes the list, which
holds 29 flops:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Reason
   * - ``u_clock_mux``: enable, token, give and take of each leg
     - 8
     - they gate the core clock, and scan shift runs through the same clock
   * - ``u_clock_mux``: ``clk_sel``, ``rst_n`` and token synchronizers of each leg
     - 16
     - falling-edge synchronizers of the mux legs
   * - ``u_core_reset_sync``
     - 3
     - make the core reset
   * - ``u_host_reset_sync``
     - 2
     - make the host reset

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks both trees through the
AO222 and AO22 joins. The functional legs are forced off by ``test_mode``, whatever the source
clocks do. Clock gates are ICG cells behind ``pim_clock_gate``, with the test enable driven by
``scan_en``, except the two ICGs of the mux, whose test enables are tied to 0. Packet registers,
pipeline stages, FIFO entries and configuration registers are gated by their enables.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 40

   * - Table
     - Macro
     - Count
     - Organization
   * - Translation
     - ``fakeram_256x128``
     - 4
     - 256 sets x 4 ways, one macro per way
   * - Inner digest
     - ``fakeram_256x64``
     - 2
     - 256 sets x 2 ways
   * - Translated digest
     - ``fakeram_256x64``
     - 2
     - 256 sets x 2 ways

Each macro sits behind a wrapper (``pim_sram_256x128``, ``pim_sram_256x64``). The macros are
single-port. Read data is valid only in the cycle after the edge that took the address with the
chip enable set.

The kit's simulation models write by OR (``mem <= wd_in | mem``), so a clear would leave old bits
set and an overwrite would merge tags. Simulation therefore uses our own model of each macro, with
the same ports and read timing, X on the read data while ``ce_in`` is low, and a plain overwrite.

The kit gives these macros a typical view only. We derate them by 10%, and every figure below that
depends on their timing or power is marked as an estimate.


Timing budget
=============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - full
     - reduced
     - shift
   * - Core period
     - 1.0 ns
     - 1.6 ns
     - 10 ns (``scan_clk``)
   * - Setup uncertainty (3%)
     - 30 ps
     - 48 ps
     - 300 ps
   * - Hold uncertainty
     - 10 ps
     - 10 ps
     - 10 ps
   * - ``s_axis`` input and ``s_axis_tready`` output delay (40%)
     - 400 ps
     - 640 ps
     -
   * - ``m_axis`` output and ``m_axis_tready`` input delay (50%)
     - 500 ps
     - 800 ps
     -
   * - AHB-Lite input and output delay
     - 2.0 ns
     - 2.0 ns
     -
   * - Scan port delay
     -
     -
     - 30% of ``scan_clk``

Derates are 5% early and late on cells and nets, and 10% on the SRAMs. Ports have a BUFx4 driver and
a 5 fF load. Port budgets count from the mean clock arrival at our registers. Ingress inputs are
registered within about 20 um of their pins, and match outputs leave from registers by the notch
edges.

Stage budget
------------

A register-to-register stage at SS in ``full`` leaves this much for nominal logic and wire:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item (ps)
     - RVT flops
     - LVT flops
     - from SRAM
   * - Period
     - 1000
     - 1000
     - 1000
   * - Setup uncertainty
     - -30
     - -30
     - -30
   * - Skew (the whole limit, because a path may join any two leaves)
     - -80
     - -80
     - -80
   * - 5% derate on about 100 ps of unshared clock path, each side
     - -10
     - -10
     - -10
   * - Clock to output (SDFHx1 at 20 ps clock slew and 6 fF; SRAM 218 ps + 10%)
     - -118
     - -90
     - -240 (estimate)
   * - Setup of the capturing scan flop
     - -60
     - -46
     - -60
   * - Left for derated logic and wire
     - 702
     - 744
     - 580
   * - Nominal logic and wire (divided by 1.05)
     - **669**
     - **709**
     - **552** (estimate)

The parser and aligner stages of the front end must fit these figures. The range compare was moved
ahead of edge 4 because the ``D_back`` stage with the compare did not fit. Before routing starts,
placed timing at SS must be within 5% of the period, with scan flops, clock gates, derates and
uncertainty in.


Speed grade at 1.2 GHz
======================

Release 2.0 is a second grade of the same block: the function of release 1.1 (the locked sources
with ECO 1) on a layout of its own, with every clock 1.2 times as fast. The RTL and testbench are
unchanged; the grade is closed by implementation only (synthesis, the Vt mix, placement, the clock
tree, routing and ECO). Its constraints are ``constraints/fast`` and its settings
``flow/settings/fast``; release 1.0 and 1.1 read neither.

.. list-table:: Clocks of the two grades
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Release 1.x
     - 1.2 GHz grade
     - Rate at 3 cycles a packet
   * - ``clk_hi`` (full)
     - 1.0 ns
     - 0.8333 ns
     - 400 Mpps
   * - ``clk_lo`` (reduced)
     - 1.6 ns
     - 1.3333 ns
     - 250 Mpps
   * - ``hclk``
     - 4.0 ns
     - 3.3333 ns
     -
   * - ``scan_clk``
     - 10.0 ns
     - 8.3333 ns
     -

The constraints give ``clk_hi`` as 0.8333 ns, the locked period, and not 1/1.2 ns (833.33 ps),
which is longer and would fail sign-off's check that the stated period is applied. The testbench
derives every clock from ``+period_ns``, so the grade's bench runs at ``+period_ns=0.8333`` and
states all four clocks at the faster rate.

.. list-table:: Timing budget of the 1.2 GHz grade
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - full
     - reduced
     - shift
   * - Core period
     - 0.8333 ns
     - 1.3333 ns
     - 8.3333 ns (``scan_clk``)
   * - Setup uncertainty (3%)
     - 25 ps
     - 40 ps
     - 250 ps
   * - Hold uncertainty
     - 10 ps
     - 10 ps
     - 10 ps
   * - ``s_axis`` input and ``s_axis_tready`` output delay (40%)
     - 333 ps
     - 533 ps
     -
   * - ``m_axis`` output and ``m_axis_tready`` input delay (50%)
     - 417 ps
     - 667 ps
     -
   * - AHB-Lite input and output delay
     - 2.0 ns
     - 2.0 ns
     -
   * - Scan port delay
     -
     -
     - 30% of ``scan_clk`` (2.5 ns)

The AHB-Lite budget stays the fabric's fixed 2.0 ns, which holds with ``hclk`` at 250 or 300 MHz.
The clock mux crossings are bounded by the faster leg's period (833.3 ps) and the ``clk_lo``
status by 1,333.3 ps; the host crossings and resets by one core or host period, as in the first
grade. Skew (80 ps), insertion (350 ps, mux included, one tree for both rate modes), the
seven-cycle chain, SLVT at most 25% of cells, starting utilization 52% on the same L, and IR drop
within 3% per rail stay as in the first grade. The macro powers for IR drop scale with the clock to
3.6 mW per 256x128 and 2.16 mW per 256x64 macro. Switchover must give no core clock pulse under
half the ``clk_hi`` period (416.7 ps), both ways under sustained traffic, with no packet lost or
duplicated.

Stage budget at 0.8333 ns
-------------------------

The same items as the first grade's stage budget, at the grade's period and uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item (ps)
     - RVT flops
     - LVT flops
     - from SRAM
   * - Period
     - 833
     - 833
     - 833
   * - Setup uncertainty
     - -25
     - -25
     - -25
   * - Skew (the whole limit)
     - -80
     - -80
     - -80
   * - 5% derate on about 100 ps of unshared clock path, each side
     - -10
     - -10
     - -10
   * - Clock to output (SDFHx1 at 20 ps clock slew and 6 fF; SRAM 218 ps + 10%)
     - -118
     - -90
     - -240 (estimate)
   * - Setup of the capturing scan flop
     - -60
     - -46
     - -60
   * - Left for derated logic and wire
     - 540
     - 582
     - 418
   * - Nominal logic and wire (divided by 1.05)
     - **515**
     - **555**
     - **398** (estimate)

At 1.0 GHz the worst stage of release 1.1 had 111 ps of slack, so it used about 560 ps of nominal
logic and wire: more than the RVT column allows at this period and about what the LVT column does.
Timed under this grade's constraints without a new layout, release 1.1's layout missed by 62 ps on
121 endpoints, all logic- and register-bound (``runs/fast_baseline.rst``).

Vt plan
-------

- **Registers: LVT.** Synthesis maps every register to LVT (``SYNTH_FLOP_VT=L``), so the scan flops
  are SDFHx*_L and the clock mux's falling-edge flops DFFLQN*_L. At SS the LVT scan flop's
  clock-to-output is about a fifth shorter than the RVT one's, which every stage spends, and one
  flavour keeps the tree's sinks alike. Repair may resize a scan flop within LVT; RVT, SLVT and
  falling-edge scan flops stay out.
- **Clock-tree cells: SLVT**, as in the first grade (root, tree buffers, the joins and the gates that
  feed them, the port and branch buffers), for the insertion budget.
- **Logic: RVT, LVT and SLVT.** Synthesis may use all three; repair may also take SLVT logic
  (``flow/settings/fast/common.tcl``). At SS an LVT inverter is about 20% faster than an RVT one and
  an SLVT one about 32%. The share of SLVT cells is checked by our script and by sign-off against
  25%; the grade's layout has 5.8% (``runs/fast_layout.rst``).
- Clock gates stay RVT from synthesis (the hand-instantiated ICGs), but the mux's gates, which
  take their SLVT twins in the clock tree stage.

The floorplan, macro placement, pin sides and pin order are release 1.0's: no class of failing
paths in the baseline was wire-bound or tied to a macro's place.

ECO-ready base (release 2.1)
============================

Release 2.1 is release 2.0's function (the locked sources with ECO 1's patches) on a new layout of
the same floorplan (outline, macros and their orientations, pin sides and pin order) that holds
spare cells in its base layers, so that a fix found after the base layers are made can be done in
metal and via layers only. It is also one die for both speed bins: the same netlist, DEF and GDS
are signed off under the 1.2 GHz grade's limits and under release 1.x's 1.0 GHz limits. Nothing
else changes: the layout uses the grade's synthesis netlist, constraints, Vt plan and flow stages,
with one stage added (``flow/spares.tcl``) and the settings folder ``flow/settings/spare`` read
after the grade's. Releases 1.0, 1.1 and 2.0 read none of it and build to the same final DEFs.

Spare cells
-----------

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 12 58

   * - Cells
     - Count
     - Why
   * - ``INVx1``, ``NOR2x1``, ``XOR2x1``
     - 2 each
     - one of each listed function, and a second of the three that the grade's netlist uses most
       among them (inverters 7,636, XOR2 1,155, NOR2 710 cells in the grade's synthesis netlist)
   * - ``BUFx2``, ``NAND2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``XNOR2x1``
     - 1 each
     - the gates from which a small fix is built: inversion, buffering, the two-input functions,
       the and-or compounds, and the parity gates of the key compare and digest logic
   * - ``SDFHx1`` (scan flop)
     - 2
     - state for a fix (a pipeline register, a sticky bit)
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's constants: the tie-low holds every spare input; the tie-high gives a fix its
       logic 1

Every cell is at the smallest drive that the flow allows (the don't-use list bars the xp and x1p
cells) and in the grade's logic flavour, LVT, so a spare on a critical path is as fast as the logic
around it. A cluster is 18 cells and 2.318 um2, packed around its centre in three rows. The mix
is derived by the plan (``scripts/spare_plan.py``) from the grade's netlist and the list in
``flow/settings/spares.tcl``.

- **Inputs and outputs.** Every gate input and every spare flop's D, SI and SE pin is on the net of
  its cluster's own tie-low cell; outputs are open. A fix moves input pins from the tie net to a
  new net. The spare flops are on no scan chain.
- **Clocks of the spare flops.** At creation each spare flop's clock pin joins the ungated root net
  of the clock that most of the 16 registers nearest its cluster have: the core clock after the
  clock mux (164 flops) or ``hclk`` after the host clock mux (4 flops, in the host region south).
  The tree builder hangs them on its leaves and balances them with the registers, so using one
  needs no change to the tree.
- **dont_touch and place.** Spare gates, ties and tie nets are dont_touch from creation; the flops
  become dont_touch right after the clock tree is built, since the builder must move their clock
  pins first. Every spare is fixed where the plan puts it, so no repair, legalization or ECO round
  resizes, moves or removes one; the spare check confirms it after every stage.
- **Names.** Every spare instance and net begins with ``spare_``
  (``spare_c001_nand2_0``, ``spare_c001_lo``), so a later ECO's ``[frozen] except`` and our checks
  find them by name.
- **Layers that a later fix may change.** A fix on release 2.1 changes metal and via layers only
  (M1 to M7 wires and their vias, and fill): it reconnects spare inputs and outputs, and keeps the
  base layers (every cell and its place, taps and fillers). It is signed off with
  ``[frozen] keep = ["base_layers", "pins", "outline"]`` against release 2.1's routed database.

Grid and reach
--------------

Clusters stand on a staggered grid over the standard-cell area of the L: cluster rows 54 placement
rows (14.58 um) apart, clusters 550 sites (29.70 um) apart in a row, alternate rows offset by half
of that. A point cluster would then reach every point within (14.58 + 14.85) / 2 = 14.72 um of
Manhattan (routed) distance; the rest of the 15 um target is for the spread of a cluster's cells,
whose offsets are alike in every cluster. 15 um is no whole number of 0.27 um rows, and 56 rows
would reach 15.06 um. Along each macro channel (the two between the translation macros' halos,
7.5 um wide, and the one between the east macros' halos, 10 um wide) one more cluster stands every
30 um or less. The grid cannot reach the die's edges, the macros' sides and the 2 um strip between
the north macros and the notch within 15 um, so the plan adds a cluster nearest every site still
further than 15 um from a cell of some type, worst first; where three rows find no room, the
cluster stands taller and narrower. Clusters keep clear of macros, halos and the tap cells. The
supply straps are on M5 to M7 and leave every site free.

.. list-table:: Spare clusters of release 2.1 (plan of ``make spare-layout``)
   :header-rows: 1
   :widths: 40 15 45

   * - Region or kind
     - Clusters
     - Note
   * - Grid
     - 33
     - the staggered grid, phase chosen as the one of 24 that needs the fewest clusters
   * - Macro channels
     - 9
     - three in each of the three channels
   * - Fill
     - 42
     - die edges, macro sides, the strip beside the notch
   * - By region: north arm, south bar west and east of the notch's corner, channels
     - 17, 27, 31, 9
     -
   * - Total
     - 84
     - 1,512 cells, 194.7 um2

The reach of each of the 14 cell types, from the centre of every free site outside macros and
halos (1,149,032 sites) to the centre of the nearest cell of the type, is 14.61 um (XOR2) to
14.88 um (AND2, OAI21), against 15 um. The plan's figures of about 60 clusters and 1,000 cells
counted the grid and channels only; the edges and macro sides need the fill clusters.

Cells, area and scan
--------------------

Spare cells are not counted against the specification's 50,000 cells. They are no logic added to
reach a size: their only use is a later metal-only fix. Release 2.1 has 46,975 functional placed
cells and 1,512 spare cells (48,487 in all; taps and fill left out), against release 2.0's 47,723.
The spares take 194.7 um2, 2.5% of the cell area, and the routed utilization over the L is 59.9%
(release 2.0: 59.4%). The SLVT share is measured over the functional cells, the spares (all LVT)
reported beside it: 4.94%, and 4.78% with the spares. The 168 spare flops are outside the scan
chains, so the sixteen chains and their lengths are release 2.0's: every functional scan flop is on
a chain, and of all scan flops on the die the 168 spares are the ones that scan does not reach
until an ECO stitches one in.

Two speed bins on one die
-------------------------

The layout is built at the grade's constraints, which are the tighter in every setup budget (the
AHB-Lite paths keep the fixed 2.0 ns against a 3.3333 ns ``hclk`` in place of 4.0 ns); hold
uncertainty is 10 ps in both, and the IR-drop grid is sized for the grade's higher macro power.

.. list-table:: The two bins of release 2.1
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.2 GHz bin (``acetate_pim_spare``)
     - 1.0 GHz bin (``acetate_pim_spare_1000``)
   * - Locked limits
     - the grade's (``signoff/acetate_pim_fast.limits.toml``)
     - release 1.x's (``signoff/acetate_pim.limits.toml``)
   * - Design file and constraints
     - ``fast/design.json``, ``constraints/fast``
     - ``eco/design.json``, ``constraints``
   * - ``clk_hi``, ``clk_lo``, ``hclk``, ``scan_clk``
     - 0.8333, 1.3333, 3.3333, 8.3333 ns
     - 1.0, 1.6, 4.0, 10.0 ns
   * - Packet rate, full and reduced
     - 400 and 250 Mpps
     - 333 and 208 Mpps
   * - ``s_axis`` input and ``s_axis_tready`` output delay (40%)
     - 333 ps full, 533 ps reduced
     - 400 ps full, 640 ps reduced
   * - ``m_axis`` output and ``m_axis_tready`` input delay (50%)
     - 417 ps full, 667 ps reduced
     - 500 ps full, 800 ps reduced
   * - AHB-Lite input and output delay
     - 2.0 ns
     - 2.0 ns
   * - Power, sign-off
     - workload in ``full`` at 0.8333 ns
     - workload in ``full`` at 1.0 ns

Both bins hold the same ``[frozen]`` table against release 1.1's final DEF, keeping ports, pin
shapes, pin order and outline, so the top level sees one abstract for both. Every pin is where
release 1.1 has it: the pin stage reads a list generated from release 1.1's final DEF
(``flow/settings/spare/pin_list.tcl``, ``make spare-pin-list``). The grade's own pin stage centres
the south edge's groups on a trial placement of its netlist, whose register centre lay 0.7 um west
of release 1.0's (59.6 against 60.3 um), and the track snapping then put 124 south-edge pins 0.19
to 1.47 um west of release 1.1's.

Metal-only ECO 2 (release 2.2)
==============================

Release 2.2 is release 2.1's die with one functional fix, made in metal and via layers only from
release 2.1's spare cells: the block keeps packets off the translation table while the host clears
it, and ``ID`` reads 0x5049_4D02 so that a driver can tell the fixed die. In releases 1.0 to 2.1 a
clear under traffic with nat_en at 1 translates packets by sets that are not yet cleared, for up
to 256 slots (768 core cycles, about 256 packets at line rate), and each such packet enters the
translated-digest table under the pre-NAT digest of a binding that the host is removing.

Translation interlock
---------------------

A clear of the translation table is running while ``cmd_busy & cmd_op_q[1]``. ``cmd_busy`` never
rises for op 3 or for a clear of a digest table (both give result 2), so on every reachable state
this is a clear of the translation table, and it needs the fewest gates. One core-domain bit,
``clear_open``, is loaded with ``~cmd_finish`` while a clear runs, so it is set from the edge after
the clear is taken and cleared at the edge at which the clear finishes. It has no reset, so a core
reset in mid-clear leaves it set. The digest unit sees

``nat_allowed = cfg_nat_en & ~clear_running & ~clear_open``

in place of the core's copy of nat_en, ahead of the key terms (``may_translate``), so that
``src_keyed`` and ``dst_keyed``, and with them both the translation read (``lookup_valid``, the
macros' enables) and the hit (``stage0_lookup``), are 0 together.

.. list-table:: Edges of the interlock
   :header-rows: 1
   :widths: 32 68

   * - Event
     - Packets
   * - Clear taken at core edge T (``cmd_busy`` rises)
     - A packet whose edge 0 is after T is handled as with nat_en at 0: no translation read, no
       hit, ``D_back`` as with nat_en at 0, no NAT_HITS count, flow reference 0. A packet whose
       edge 0 is T or earlier reads the table in the next cycle, while set 0 may be cleared, so
       it may see an entry before or after its set is cleared
   * - Clear finishes at core edge F (``cmd_busy`` falls, result 0)
     - A packet whose edge 0 is after F is translated again, by the emptied table and whatever
       the host has written since
   * - Core reset in mid-clear
     - ``cmd_busy`` falls and the command ends with result 1; ``clear_open`` stays 1, so no
       packet is translated until a later clear finishes
   * - Clear refused (core in reset or clearing the digest tables) or rejected (result 2)
     - No change: ``cmd_busy`` does not rise
   * - Read or write of the translation table
     - No change: op 0 and op 1 leave ``cmd_op_q[1]`` at 0, and an open interlock stays open
   * - Power-up
     - ``clear_open`` is undefined until the first clear finishes; the power-up rule (clear the
       table before nat_en is first set) covers it. With nat_en at 0 after the ``hclk`` reset the
       bit reaches nothing

Every term is registered in the core domain, so a clock switch, an ``hclk`` reset in mid-clear
and test mode add no crossing. The gate stands before edge 0 on ``nat_en``, a register that
changes only by configuration transfer, so the seven-cycle chain from edge 0 is unchanged.

The request of a clear rises at the end of the CMD write's data phase and reaches the core through
the two-flop synchronizers of the command handshake, which follow within three core edges, and the
core takes it at the next edge. T is therefore the third or the fourth core edge after that write
(the third in simulation, where the first synchronizer flop never misses its edge). In release 3.1
the request rises two ``hclk`` edges after the CMD write (Resets, hclk reset), so T is the third or
the fourth core edge after that rise.

.. list-table:: ID by release
   :header-rows: 1
   :widths: 40 60

   * - Releases
     - ``ID``
   * - 1.0, 1.1, 2.0, 2.1
     - 0x5049_4D01
   * - 2.2
     - 0x5049_4D02

Sources
-------

The function is release 2.1's with two more patches, ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch``, applied after ECO 1's to a copy of the locked sources (``make eco2-src``).
The RTL patch states exactly the function that the spares build, because equivalence compares
register by register from free start states. The bench patch makes every bench that checks ``ID``
take the value from its own parameter (the top-level bench, where a read of the ID word is compared
with it, not with the case file's literal; the four-state bench; the host unit bench), and adds the
run ``+test=natclear`` beside the contention run, at full rate and with ``+rate=lo`` at reduced
rate.

In the natclear run both copies of every pair carry the entry's public address and port, so every
slot holds a packet that the entry translates, and the pair's one record shows which of its copies
were translated. The bench finds the slot starts from the records, each taken with ``m_axis_tready``
high 14 core edges after the slot start of its packet, and judges every packet by its edge 0.
Packets with edge 0 up to the third core edge after a clear's CMD write must be translated, and
packets from the fifth edge until a later clear finishes must not. After a write of the entry,
packets whose first beat is taken after busy falls must be translated again. The first clear's CMD
write is placed so that a packet has edge 0 on the fifth edge, and the write of the clear that the
core reset cuts so that one has edge 0 on the third. An interlock that starts two core edges late
therefore fails both runs in both bins (``make eco2-interlock-late``), and one that starts an edge
early fails at the cut clear. One edge late is within the bound of the crossing and passes.

Spare cells and layout
----------------------

The patched sources are synthesized at the grade's settings, for equivalence and to find the
changed logic. The fix is eight spare cells of release 2.1, written as a list of cells on release
2.1's netlist (``eco/eco2_logic.txt``). The registers have QN only, so the list reads the inverted
nets: ``interlock = OAI21(busy_n, op1_n, clear_open_n)``, ``nat_allowed_n = OR2(nat_en_n,
interlock)`` on the OR3 input that took ``nat_en_n``, ``clear_open_d = AND2(interlock,
OR2(op1_n, finish_n))`` into a spare flop on the core's tree, and for ``ID`` an OR2 that forces bit
0 low and an INV with an AND2 that force bit 1 high at word 0 (``_35870_`` decodes it), each on
one input of the bit's output NOR2. The map (``eco/eco2_map.tcl``, written by
``scripts/eco2_map.py``) gives each cell the nearest free spare of its type to its nets' existing
cells; the used spares keep their masters and places.

The ECO is a scripted stage on release 2.1's routed database (``eco2.mk``):

1. ``flow/eco2.tcl`` moves the used spares' inputs from their tie nets to the map's nets, and
   lists the 18 touched nets (old nets that gain or lose a pin, new nets, the three tie nets); it
   stops if any of them has wiring above M5 in release 2.1. None has.
2. ``flow/eco2_route.tcl``, a scratch session from that DEF, turns the wiring of every other net
   into fixed special wiring shape for shape, removes the touched nets' wiring, and routes them on
   M2 to M5.
3. ``scripts/def_splice.py`` puts the touched nets' new wiring into the connect stage's DEF and
   keeps every other statement as it was.
4. ``flow/eco2_final.tcl`` writes the final database, netlist and parasitics, then the GDS.

No cell is added, removed, moved or resized, fill included, and M6, M7, V5 and V6 are unchanged.
Both bins are signed off on one netlist, DEF and GDS: ``acetate_pim_eco2`` (the grade's limits,
``eco/eco2_design.json``) and ``acetate_pim_eco2_1000`` (release 1.x's limits,
``eco/eco2_design_1000.json``), each with ``[frozen] keep = ["ports", "base_layers", "pins",
"pin_order", "outline"]`` and ``layers = ["M6", "M7", "V5", "V6"]`` against release 2.1's final DEF.

The ``clear_open`` flop is a spare flop and stays off the scan chains, so scan neither loads nor
observes it; the chains and their lengths are release 2.1's.

Low-power die (release 2.3)
===========================

Release 2.3 is release 2.2's function on a new die with each SRAM macro clocked through a clock
gate of its own, enabled by the macro's ``ce``. Everything else is release 2.1's die: outline,
macro places and orientations, power grid, pin list, spare plan, the grade's constraints and Vt
plan, both bins. Every port and register behaves as in release 2.2, ``ID`` 0x5049_4D02 included,
and ECO 2's interlock is RTL here, not spares. The goal is at most 46.0 mW in the 1.2 GHz bin's
workload and 38.5 mW in the 1.0 GHz bin's, from sign-off's power figure.

Power of release 2.2
--------------------

The figures below are read from release 2.2's whole sign-off runs of both bins (configurations
``acetate_pim_eco2`` and ``acetate_pim_eco2_1000``) by ``scripts/power_breakdown.py``, which takes
sign-off's figures, ``power/instances.tsv``, the workload's activity and the macro views that
sign-off writes. Sign-off computes cell power at the typical corner.

.. list-table:: Release 2.2's power by component (mW)
   :header-rows: 1
   :widths: 46 12 12 30

   * - Component
     - 1.2 GHz
     - 1.0 GHz
     - Cut by
   * - Total (sign-off)
     - 56.53
     - 47.32
     -
   * - Macros, fixed ``macro_mw`` of the limits
     - 23.04
     - 19.20
     - nothing
   * - Macros, clock pins
     - 25.80
     - 21.51
     - the macro clock gates
   * - Macros, input pins
     - 0.02
     - 0.02
     -
   * - Macros, leakage
     - 1.03
     - 1.03
     - nothing (the view's figure)
   * - Read-data nets and the 1,323 cells they reach
     - 0.15
     - 0.13
     - partly, by the gates
   * - Clock network (sign-off's clock group)
     - 2.36
     - 1.98
     -
   * - Registers (sign-off's sequential group)
     - 2.76
     - 2.31
     -
   * - Combinational logic (sign-off's group)
     - 1.45
     - 1.21
     -
   * - Leakage of the cells (sign-off's 1.12 mW less the macros')
     - 0.09
     - 0.09
     - an LVT to RVT swap

Sign-off's groups are internal 30.11 / 25.11 mW, switching 2.26 / 1.89 mW, leakage 1.12 / 1.12
mW, clock 2.36 / 1.98 mW, sequential 2.76 / 2.31 mW, combinational 1.45 / 1.21 mW and macro
49.96 / 41.82 mW. The macro group is the fixed power, the clock pins, the input pins, the leakage
and the read-data nets together. Of the macros' 49.96 / 41.82 mW, 23.04 / 19.20 mW is the fixed
power that the limits add to each instance (3.6 / 3.0 mW a 256x128 macro, 2.16 / 1.8 mW a 256x64
macro), which no measure can cut.

Saving of the gates
-------------------

The macro views charge 1.345 pJ at every rising and every falling edge of the clock pin, whether
``ce_in`` is high or not. Ungated, a macro draws ``2 f E`` = 3.23 mW at 1.2 GHz and 2.69 mW at 1.0
GHz, 25.8 / 21.5 mW for the eight. Gated, it draws ``2 f E d``, with *d* the share of core edges
with ``ce`` high.

- At line rate each translation macro is read once per slot (*d* = 1/3) and each digest-table macro
  is read once per slot and written at most once per slot in the insert way (*d* about 1/2). That
  gives 10.8 / 9.0 mW for the eight, a saving of 15.1 / 12.6 mW.
- In the workload the enables are high less often. Sign-off's activity of release 2.2 gives *d* =
  0.042 to 0.047 for the translation macros and 0.080 to 0.086 for the digest-table macros, 0.507
  summed over the eight. That gives 1.64 / 1.36 mW, a saving of 24.2 / 20.1 mW.

The eight gates add their own internal power at every core edge, on the order of 0.01 mW each.
The expected total is about 32.4 mW at 1.2 GHz and 27.2 mW at 1.0 GHz, against goals of 46.0 and
38.5 mW. The margin also covers a workload that reads more often: at line rate the total would be
about 41.5 / 34.8 mW.

The macro models drive read data unknown after every edge without a read, and the power figure
counts what that does to the read-data nets and the logic behind them. In silicon the outputs hold.
Release 2.2 spends 0.15 / 0.13 mW in the read-data nets and the cells they reach, and every record
gives this part apart. With the gates, edges without a read remain only at writes and in scan
shift, so most of it goes away with the clock pins' part.

Further measures
----------------

A further measure is taken only where a component above about 1 mW can be cut by it.

- An LVT to RVT swap on paths with slack cuts leakage, but the cells' leakage is 0.09 mW at the
  typical corner that sign-off uses. Not taken.
- A register group clocked without an enable: the registers take 2.76 / 2.31 mW, of which the front
  end's 5,482 flops take 1.57 mW at 1.2 GHz, and the clock network takes 2.36 / 1.98 mW. Both are
  above 1 mW, but the gates alone are expected to leave about 13.6 / 11.3 mW below the goal, and a
  new gate in the front end would change RTL that this release keeps as release 2.2's. Not taken.

Macro clock gates
-----------------

Each wrapper (``pim_sram_256x128``, ``pim_sram_256x64``) clocks its macro through a
``pim_clock_gate`` at drive 4, enabled by ``ce`` and opened by ``test_en`` (``scan_en``) as every
other gate is. Every ``ce`` is a register output one edge before its access (translation:
``mem_ce`` from edge 0 for the read at edge 1; digest tables: from edge 4 for the read at edge 5 and
from edge 6 for the insert at edge 7; host commands one edge ahead too), so the gate's enable is a
full register-to-gate path. Address and write data already hold between accesses. With the clock
gated, read data holds until the next access instead of going unknown, so the assertions that read
data is used only in its valid cycle stay in every bench run.

The clock tree stage takes each gate's clock pin, not the macro pin, off before the build
(``macro_clock_gates`` in the release's settings), swaps the gate to its SLVT twin and moves it to
the macro pin, and hangs it on the macro's branch buffer after the build, with the macro pin on the
gate's output. The depth rule is judged at the macro pin: each macro pin must arrive within 350 ps
and no later than the registers' mean at SS, and our clock check judges both bounds for every macro
pin beside the registers. An RVT ICGx1 on the 25 fF pin would take about 200 ps at SS with a 400 ps
slew, past the slew limit and the insertion budget. The eight gates are the only new clock cells
and count in the SLVT share.

Both bins are signed off on one netlist, DEF and GDS: ``acetate_pim_power`` (the grade's limits,
``power/design.json`` at 0.8333 ns) and ``acetate_pim_power_1000`` (release 1.x's limits,
``power/design_1000.json`` at 1.0 ns), each with ``[frozen] keep = ["ports", "pins", "pin_order",
"outline"]`` against release 2.2's final DEF.

Rectangular die (release 3.0)
=============================

Release 3.0 is release 2.3's function on a rectangle, for the next appliance die. There the
flow-export blocks move out of the matchers' notches into a column of their own, so a notch would
be empty area: 8,637 um2 of each 36,439 um2 bounding box. The rectangle keeps the L's height and
west edge, so the capture blocks' wiring does not change. Every port and register behaves as in
release 2.3, ``ID`` 0x5049_4D02 included. The layout is built from release 2.3's patched sources
and synthesis netlist, with release 2.3's macro clock gates and tree step, release 2.1's strap plan
and spare rules, and the grade's constraints and Vt plan. Releases 2.2 and 2.3 stay the L of the
current appliance.

The floorplan is chosen by the settings folder ``flow/settings/rect``, read after release 2.3's
(``outline rectangle``, ``core_sites 2626``, ``digest_plan north_east``, ``pin_list_ports
{s_axis_*}``, ``match_edge east``). Where these are not set, the shared stages and scripts keep
the L's behaviour.

Area and outline
----------------

The content is read by our utilization script on each die's floorplan database (stage
``2_macros``), once taps and macros are placed:

.. list-table:: Floorplan content (um2)
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 2.3, L
     - Release 3.0, rectangle
   * - Standard cells (34,155 instances of release 2.3's netlist)
     - 5,430.5
     - 5,430.5
   * - Tap cells
     - 143.2 (4,912)
     - 105.6 (3,621)
   * - Macros (four of 16.72 x 84.0 um, four of 16.72 x 42.0 um)
     - 8,426.9
     - 8,426.9
   * - Total
     - 14,000.7
     - 13,963.0
   * - Core
     - 26,982.2
     - 26,724.4
   * - Starting utilization
     - 51.9 %
     - 52.2 %

The core keeps the L's 698 rows (188.46 um) and 1.08 um margin, so only the width is free. At
52.0 % the rectangle's content needs 13,963.0 / 0.52 = 26,852 um2 of core, 142.48 um wide, which
is 2,639 sites (142.506 um) and a die of 144.666 x 190.62 um = 27,576 um2. That is over the locked
goal of 27,450 um2 for the die area. The die can be at most 27,450 / 190.62 = 144.004 um wide, so
the core is the widest whole number of sites within it: 2,626 sites, 141.804 um. The core is then
141.804 x 188.46 um = 26,724.4 um2, the die 143.964 x 190.62 um = 27,442.4 um2, and the floorplan
starts at 13,963.0 / 26,724.4 = 52.2 %. The requirement of 52 % holds at its own precision, but
52.0 % cannot be met together with the die goal for this content.

The synthesis summary of release 2.3 gives 13,686.2 um2 with the macros, 314.5 um2 less than the
floorplan database: the taps, and the difference between the summary's cell areas and the cells'
sizes in the layout. Utilization over the rectangle is 51.9 % at the floorplan stage, before the
taps, 52.2 % from the macro stage to the pin stage, 56.2 % after the spares, 59.4 % after the
clock tree and 59.9 % routed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 24 16 30

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Tracks per pin on a layer
     - Content
   * - West
     - 552
     - M4, M6
     - y 2.028 to 95.376
     - M4 7.0, M6 5.3
     - ``s_axis_*``, release 1.1's shapes and order from the pin list
       (``flow/settings/spare/pin_list.tcl``)
   * - South
     - 127
     - M5, M7
     - x 45.756 to 101.964
     - M5 18.0, M7 14.2
     - scan, ``test_mode``, the clocks, ``clk_sel``, ``rst_n``, AHB-Lite, in release 1.1's
       order
   * - East
     - 132
     - M4, M6
     - y 60.012 to 85.200
     - M4 8.0, M6 6.0
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_aclk``, then
       ``m_axis_tdata[0]`` to ``[127]`` northward
   * - North
     - 0
     -
     -
     -
     - the macro band

The east pins start 60 um above the die's south edge (``east_span_low``) at a pitch of 0.192 um, next to the
match logic and the record FIFO. The south edge is centred on the register centre of a trial
placement (x 65.6 um). The clock pins are centred at 64.764 um against the registers' 64.904 um.

Placement
---------

All eight macros stand in one band along the north edge, from y = 104.544 um to the core's top
at 189.540 um. The logic takes the 141.8 um wide band south of it (y 1.08 to 104.5 um).

- The four translation macros (``u_core.u_nat.g_way[0..3]``, fakeram_256x128) are where the L has
  them: flush with the west and north edges, orientations MY, R0, MY, R0, with their pins facing
  two channels of 13.5 um (x 17.80 to 31.30 and 64.74 to 78.24 um).
- The four digest-table macros (fakeram_256x64) form a 2x2 block flush with the north and east
  edges: the west pair MY at x 95.472 um and the east pair R0 at x 126.144 um, facing a channel of
  13.952 um. The translated table (``u_core.u_translated``) is the lower row (y 104.54 to 146.54
  um) and the inner table (``u_core.u_inner``) the upper row (147.50 to 189.50 um), 0.96 um apart.
- The last translation macro's pinless east side and the digest block's pinless west side are
  0.512 um apart (``digest_translation_gap`` 0.5, snapped to the site grid). The gap holds no row
  once the 0.5 um row halos are cut, so no cell or spare cluster can land in it.
- Halos are as in the L: 3 um soft on the pin sides, 0.5 um for rows.

The tool places the logic from the data flow. In the trial placement without spares
(``build/rect/trial``) the cells of each unit lie within these boxes (10th to 90th percentile):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - x (um)
     - y (um)
   * - Ingress (``u_core.u_front.u_ingress``), along the west pins
     - 4 to 58
     - 9 to 93
   * - Aligner
     - 37 to 68
     - 38 to 88
   * - Normalizer
     - 53 to 74
     - 59 to 91
   * - Translation compare (``u_core.u_nat``), in and under the translation channels
     - 70 to 102
     - 83 to 137
   * - Digest
     - 63 to 115
     - 62 to 99
   * - Digest tables' logic, under the digest channel
     - 105 to 121
     - 92 to 175
   * - Match logic and record FIFO (``u_core.u_match``), by the east edge
     - 115 to 141
     - 47 to 87
   * - Host registers (``u_regs``)
     - 85 to 101
     - 29 to 75

The chain's two macro stages now lie side by side. From each translation macro to each
digest-table macro, between the centres of their pin edges (Manhattan), the distance is 55.0 to
130.3 um, 92.6 um on average, against 127.4 to 246.8 um and 187.1 um on the L.

Spare cells
-----------

Release 2.1's rules are derived again for the rectangle: a 15 um reach, and a cluster every 30 um
along each macro channel. The grid keeps the L's phase (rows 36, columns 0.00), which a search of
all 24 phases found tied for the fewest clusters.

.. list-table:: Spare clusters of release 3.0 (plan of ``make rect-layout``)
   :header-rows: 1
   :widths: 40 15 45

   * - Region or kind
     - Clusters
     - Note
   * - Grid
     - 35
     - the staggered grid of release 2.1
   * - Macro channels
     - 9
     - three in each of the three channels
   * - Fill
     - 25
     - die edges and macro sides
   * - By region: macro band, south-west, south-east, channels
     - 10, 24, 26, 9
     -
   * - Total
     - 69
     - 1,242 cells, 160.0 um2 (L: 84 clusters, 1,512 cells)

The reach is 14.607 um (XOR2) to 14.877 um (AND2, OAI21), against 15 um. The 138 spare flops are
on no scan chain.

Power grid and feed
-------------------

The strap plan of release 2.1 (``flow/settings/pdn.tcl``) is kept: M1 and M2 rails, M5 and M6
straps, M7 straps of 0.544 um at a 10.8 um pitch, and macro grids on M4 and M5. The M7 straps are
the supply pins, 13 per net on the rectangle against 18 on the L. Sign-off's IR check feeds VDD
and VSS over those 13 M7 pin shapes each, with ideal supplies, as for the L.

Sign-off
--------

One netlist, DEF and GDS are signed off in two configurations:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.2 GHz bin (``acetate_pim_rect``)
     - 1.0 GHz bin (``acetate_pim_rect_1000``)
   * - Locked limits
     - ``signoff/acetate_pim_rect.limits.toml``, the grade's clocks
     - ``signoff/acetate_pim_rect_1000.limits.toml``, release 1.x's clocks
   * - Design file and constraints
     - ``power/design.json``, ``constraints/fast``
     - ``power/design_1000.json``, ``constraints``
   * - ``clk_hi``
     - 0.8333 ns
     - 1.0 ns
   * - Die area goal
     - 27,450 um2
     - 27,450 um2
   * - Power goal (``power_mw``, workload in ``full``)
     - 46.0 mW
     - 38.5 mW

Both hold ``[frozen] keep = ["ports", "pins", "pin_order"]`` against release 2.3's final DEF,
with ``except`` naming the match-output ports (``m_axis_*``) and the south edge's ports one by
one, so that no pattern can take in an ingress pin. The outline is not kept, since it is new.

Floorplan
=========

In releases 1.0 to 2.3 the die and core are an L: a bounding box of 191.16 by 190.62 um with a
notch of 92.99 by 92.88 um in the northeast quarter, where the flow-export block sits. The die
polygon is (0, 0), (0, 190.62), (98.17, 190.62), (98.17, 97.74), (191.16, 97.74), (191.16, 0) um,
and the core is the same L set in by 1.08 um.

Area
----

The outline is sized from the synthesized netlist at ``MAX_INNER_OFFSET`` 144, read on the
floorplan database once taps and macros are placed:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Item
     - Area (um2)
   * - Standard cells (34,518 cells)
     - 5,463
   * - Tap and end cells
     - 143
   * - Macros (four of 16.72 x 84.0 um, four of 16.72 x 42.0 um)
     - 8,427
   * - Total
     - 14,033

At the starting utilization of 52% over the L, the core needs 14,033 / 0.52 = 26,987 um2. A core
box of 3,500 sites by 698 rows (189.0 by 188.46 um) with a notch of 1,722 sites by 344 rows
(92.99 by 92.88 um) gives an L of 26,982 um2, so the floorplan starts at 52.0%. The notch is 24%
of the box. It is kept a little under a quarter so that the die's bounding box, the core box plus
the 1.08 um margin on each side, stays at 36,439 um2, below the 36,550 um2 limit. The two arms are
96.0 um (west arm, east to west) and 95.6 um (south arm, north to south) wide, which leaves room
for the four translation macros and their two 13.5 um channels (93.9 um) and for the digest stack
(92.96 um). Utilization counts cells, taps and macros over the L and is measured by our own script,
because the sign-off figure counts the bounding box.

Scan, the clock trees, repair and hold buffers are added after the floorplan, so the routed block
has about 44,000 placed cells and a utilization of about 58% over the L.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge
     - Pins
     - Content and layers
   * - West, southern half
     - 552
     - ``s_axis_tdata[0]`` at the south end rising northward, then ``s_axis_tuser``,
       ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_aclk``. Alternating M4 and
       M6.
   * - West, northern half
     - 0
     - The translation macros fill that arm.
   * - Notch edges
     - 132
     - ``m_axis_tdata`` along the notch's south edge from the inner corner eastward, on M5 and
       M7. ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready`` and ``m_axis_aclk`` on the
       notch's west edge, on M4 and M6, because that edge ends 7 um below the translation macros.
   * - South
     - 127
     - AHB-Lite, ``clk_hi``, ``clk_lo``, ``clk_sel``, ``rst_n``, scan. M5 and M7.

The 552 ingress pins share 93.5 um (2.0 to 95.5 um from the south edge), one pin per 0.169 um, so
each of M4 and M6 carries a pin every 0.339 um. That is 7.1 M4 tracks (48 nm pitch) or 5.3 M6
tracks (64 nm pitch) per pin, enough for the pins and their escapes.

Placement
---------

Data flows from the west edge toward the inner corner of the L.

- The ingress registers form a band along the southern half of the west edge in the pins' bit
  order, with the packet registers behind them.
- The parser and aligner take the rest of the southwest quarter. The aligner's shift is
  wire-bound (about 1,000 vertical wires cross each horizontal cut), so its stages are placed as
  columns that keep each byte lane short.
- The normalizer, digest and translation key selection sit near the inner corner.
- The northwest quarter holds only the four translation macros and their compare logic. They
  stand as two back-to-back pairs with their pins facing a shared channel of 13.5 um, which
  holds the compare. Two pairs take 2 x (2 x 16.72 + 13.5) = 93.9 um of the 96.0 um width, and
  84 um of the 92.9 um height.
- The four digest-table macros stand in the southeast quarter near the inner corner, as two pairs
  facing a channel.
- The match logic and record FIFO sit at the inner corner, next to the ``m_axis`` pins on the notch
  edges.
- The registers and the clock muxes sit by the south edge, with the clock pins under the centre of
  the core's registers.

Macros use orientations R0 and MY only, keep halos for hold buffers on their pin side, and stay
clear of the pin spans. Signal routing uses M1 to M7.


Power grid
==========

VDD and VSS run as M1 and M2 rails on the rows, M5 and M6 straps, and M7 straps that are the
block's supply pins, where the appliance's grid lands from above. Macro grids join the macros' M4
supply pins to the M5 straps that cross them. Sign-off feeds each net over its block pins on their
highest layer, so the M7 straps are fed along their whole length and the drop builds up below them.

The limit is a static drop of 3% per rail, 21 mV of the 0.7 V typical supply at which the power
is computed. Sign-off takes 3.0 mW per 256x128 macro and 1.8 mW per 256x64 macro. The densest
current is over a 256x128 macro, 4.3 mA on 1,404 um2, about 3.1 uA/um2, and we size every strap for
that density. The logic averages about 1.8 uA/um2 for an estimated 30 mW (an estimate until the
workload's activity is in).

.. list-table:: Static drop per rail at 3.1 uA/um2 (estimate)
   :header-rows: 1
   :widths: 52 30 18

   * - Segment
     - Sizing
     - Drop (mV)
   * - M6 strap between M7 straps
     - 0.288 um wide, 10.8 um pitch, M7 every 21.6 um
     - 2.6
   * - M5 strap between M6 straps
     - 0.12 um wide, 10.8 um pitch
     - 1.9
   * - M1 and M2 rails between M5 straps
     - 0.018 um each, in parallel
     - 0.7
   * - Via arrays M7 to M6 and M6 to M5
     - at least 4 and 2 cuts per crossing
     - 3.6
   * - Via stack M5 to M2 at each rail
     - one cut per level
     - 0.8
   * - Total
     -
     - 9.6

A segment fed at both ends carries a drop of ``i r L^2 / 8``, with *i* the current per um that the
strap collects, *r* its resistance per um from the kit's sheet resistance, and *L* the distance
between feeds. The total is about 1.4% of the supply, half the limit. We keep that margin for
clusters of flops and for the macro pins, which draw their current at one edge of the macro.


Review cases
============

Six hazards raised against an earlier version of the design have their rules above:

1. An asynchronous ``rst_n`` could put a short pulse on the core clock. ``rst_n`` now reaches the
   legs only through synchronizers and parks the ``clk_lo`` leg, which hands the only token to the
   ``clk_hi`` leg (Resets, Core reset).
2. The sampling digest is ``D_back`` (Sampling).
3. A core reset during a host write cannot corrupt the translation table, because the core reset
   asserts synchronously and the chip enables come from registers it clears (Resets, Core reset).
4. The functional legs are forced off in shift by ``test_mode`` at the AO222 join (Clocking).
5. The first AHB access after ``hresetn`` is recorded, and ``hreadyout`` stays low until the
   internal reset ends (Resets, hclk reset).
6. Key bytes beyond the UDP payload are zero (Window and key).


Verification
============

The reference model in ``model/`` is plain Python 3.11 with the standard library only. It is a
transaction model of the core that takes packets in order, without cycle timing:

- ``model/packets.py`` builds frames: Ethernet with 0 to 2 VLAN tags, MPLS, IPv4 and IPv6 outer
  headers, VXLAN, GENEVE with options and either payload kind, GRE with every C, K and S
  combination, inner Ethernet with VLAN tags, inner IPv4 and IPv6 with TCP, UDP or other payloads,
  and NAT44 rewriting that leaves the checksums as they are.
- ``model/parser.py`` holds the parser, window and key, ``model/crc.py`` the CRC.
- ``model/matcher.py`` holds the translation and digest tables, records, the record FIFO and
  counters, the ingress framing and the registers with their table commands.
- ``python3 -m model.selftest`` checks the CRC's check value and linearity, equal keys across
  every encapsulation, and that ``D_back`` after NAT equals ``D_in`` before NAT for both keyings. It
  exits with 1 on any failure. With ``--crc-init 0xffffffff`` it fails, as an affine CRC must.

Vectors
-------

``python3 model/gen_vectors.py --out tests/cases`` writes every case, and the generated files say
so in their first line. ``--max-inner-offset N`` (even, 96 to 144) matches a
different RTL parameter (default 144). The malformed case then places its deepest packets at N and N + 2, and
encapsulations deeper than N in the encaps case are expected as parse errors.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Lines (hex without 0x, lower case; lines that start with ``#`` are comments)
   * - NAME.cfg
     - Host actions before traffic. ``W addr data`` writes a word. ``C addr data`` writes CMD,
       then CMD_STATUS is polled until busy is 0, and result 0 is expected. ``R addr data`` reads
       and expects the value. The second line is ``# tready: MODE``.
   * - NAME.beats
     - ``idle tlast tuser tdata`` per beat: idle cycles before the beat, ``tlast``, 9 digits of
       ``tuser``, 128 digits of ``tdata`` with bit 511 first. The first beat is the flush beat.
       ``tuser`` of beats 2 and 3 is random and must be ignored.
   * - NAME.rec
     - Expected records in order, 32 digits, bit 127 first.
   * - NAME.cnt
     - ``addr value`` for the counters 0x080 to 0x098 after a snapshot.
   * - NAME.post
     - Host actions after the traffic, as in NAME.cfg (overwrite, ageing and records).

A testbench runs a case in this order:

1. ``clk_sel`` = 0. Both resets, then poll STATUS until ``core_ready`` is 1.
2. Apply NAME.cfg, then poll STATUS until ``cfg_pending`` is 0.
3. Drive NAME.beats with the normal handshake, and set ``m_axis_tready`` by the mode: ``high``
   holds it at 1, ``random`` allows any pattern (the case has at most 16 records), and ``hold N``
   holds it at 0 from reset until N core cycles after the last beat has been taken, then 1, and
   ``pattern BITS`` repeats the given bits, one per core cycle.
4. Compare each record in order. When all have arrived and at least 256 core cycles have passed
   since the last beat, write SNAPSHOT and compare the counters. Their reads wait for the copy.
5. Apply NAME.post if it exists.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Content
   * - workload
     - 2,000 packets at line rate (idle 0) over taps 0 (inside), 1 (outside, after NAT) and 2
       (overlay), mixed encapsulations, NAT in both directions, sample range 0x30000000 to
       0xAFFFFFFF, with stray and malformed packets.
   * - encaps
     - Every encapsulation paired with a native copy at another tap: one record per pair, with
       both table bits set. Also reads the reset values of the registers.
   * - nat
     - Source NAT, reply direction and destination NAT pairs in both orders, ICMP, plain pairs
       (one record each), a packet whose tables name different partners (two records), and a pool
       address without an entry.
   * - sampling
     - Range 0x50000000 to 0x5FFFFFFF. NAT pairs whose pre-NAT copy is in range and whose post-NAT
       ``D_in`` is not must pair. Pairs out of range give nothing.
   * - ipv6flow
     - One IPv6 UDP flow and runs of IPv6 and IPv4 TCP pure acknowledgments, each copy pairing with
       its own original.
   * - shortudp
     - UDP payloads of 0 to 7 bytes, native copies padded with zeros, tunnel copies followed by
       other bytes, and a UDP length below 8.
   * - malformed
     - Inner header at ``MAX_INNER_OFFSET`` and 2 bytes beyond, GENEVE options past 255 bytes,
       IHL below 5 and above 12, five MPLS labels, no S bit, GRE version 1, wrong version nibbles,
       unsupported types and three VLAN tags. Each bad packet carries the inner packet of a native
       copy sent just before, so a missed error shows as an extra record.
   * - misframed
     - Packets with ``tlast`` on beat 1, 2, 4 and 5 between good pairs.
   * - overflow
     - ``m_axis_tready`` held low: 16 records kept, the packet that brings records 16 and 17 keeps
       its first, and 7 are dropped.
   * - overwrite
     - Translation entries written, overwritten, cleared and read back. Digest-table entries
       replaced by the insertion rule (older way, timestamp wrap, tie) and read back after the
       traffic.
   * - parser
     - GRE with every C, K and S combination and each protocol, GRE version 1, GENEVE with 0 to 3
       option words and each payload kind, VXLAN, and UDP and TCP ports one bit off the tunnel
       ports, at every outer L4 position (VLAN 0 to 2 of both tag types, MPLS 0 to 4, IHL 5 to 15,
       IPv6), each paired with a native copy.
   * - ageing
     - Timestamp ties and differences of 2^31, 2^31 - 1 and 1 in both directions, so the insertion
       rule decides the evicted way; both tables read back.
   * - records
     - Packets that bring two records into every FIFO entry, with ``m_axis_tready`` on a fixed
       pattern; an IPv6 source equal to a translation entry is not translated.
   * - range5, rangea
     - Single-value sample ranges, with digests one below, equal and one above.
   * - poola, poolb
     - Complementary pool prefixes and masks, with entries for the prefix and every address one bit
       away, in source and destination keying.
