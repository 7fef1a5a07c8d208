=======================
Acetate-PIM interface
=======================

Acetate-PIM has three interfaces: an AXI4-Stream ingress that takes each packet as three 512-bit
beats, an AXI4-Stream master that gives one 128-bit match record per beat, and an AHB-Lite slave
for configuration, table access and counters. Both streams run on the core clock, which the block
forwards on ``s_axis_aclk`` and ``m_axis_aclk``. The registers run on ``hclk``.

The function behind these ports (parser, key, digests, tables and record fields) is given in the
Acetate-PIM specification. This document gives what a testbench sees and every outcome where two
requests can meet.

Two grades share these ports, registers and function. Release 1.x runs ``clk_hi`` at 1.0 GHz,
``clk_lo`` at 625 MHz, ``hclk`` at 250 MHz and ``scan_clk`` at 100 MHz. The 1.2 GHz grade (release
2.0) runs each 1.2 times as fast: 1.2 GHz (0.8333 ns), 750 MHz (1.3333 ns), 300 MHz (3.3333 ns)
and 120 MHz (8.3333 ns). At one packet per three core cycles the ingress then takes 400 Mpps at
full rate and 250 Mpps at reduced rate (333 and 208 Mpps in release 1.x); the workload run gives 3.0 core
cycles per packet at either period. The AHB-Lite timing stays the fabric's fixed 2.0 ns in both grades.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_hi``
     - in
     - 1
     -
     - Core PLL, 1.0 GHz (1.2 GHz in the 1.2 GHz grade)
   * - ``clk_lo``
     - in
     - 1
     -
     - Port PLL, 625 MHz (750 MHz in the 1.2 GHz grade), asynchronous to ``clk_hi``
   * - ``clk_sel``
     - in
     - 1
     - async
     - 0 selects ``clk_hi``, 1 selects ``clk_lo``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - core
     - Packet byte *j* of the beat at bits ``8j+7 .. 8j``
   * - ``s_axis_tuser``
     - in
     - 36
     - core
     - [35:32] tap, [31:0] timestamp, used on the first beat of a packet only
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Set on the third beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - 1 when the core is out of reset and the digest-table clear is done
   * - ``s_axis_aclk``
     - out
     - 1
     -
     - Core clock, forwarded
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - Match record
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - 1 whenever ``m_axis_tvalid`` is 1
   * - ``m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``m_axis_aclk``
     - out
     - 1
     -
     - Core clock, forwarded
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 250 MHz (300 MHz in the 1.2 GHz grade)
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - Tester clock, 100 MHz (120 MHz in the 1.2 GHz grade), shift only
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional modes
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - One bit per chain

The RTL ties ``scan_out`` to 0, and the layout flow connects the chains. ``test_mode`` and
``scan_en`` must be 0 for functional operation at ``clk_hi`` or ``clk_lo``. With ``test_mode`` at
1 and ``scan_en`` at 0 (capture), ``scan_clk`` clocks the core and the host side through the clock
joins, and the block works as in functional operation at the scan clock's rate, whatever the
functional clocks do.


Ingress
=======

A beat is taken at a core edge with ``s_axis_tvalid`` and ``s_axis_tready`` both 1. A packet is
three beats, the last with ``tlast``. ``s_axis_tready`` is 1 at every edge while the core is out of
reset and the digest-table clear is done, and it never drops for back-pressure, so the ingress
accepts a beat per cycle indefinitely. Idle cycles may come between any two beats.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beats up to ``tlast``
     - Outcome
   * - 3
     - Packet taken, counted in PACKETS
   * - 1, 2, or more than 3
     - Dropped, counted once in MISFRAMED. Beats after the third are taken and discarded up to
       ``tlast``
   * - First beats after the core reset
     - Discarded up to and including the first ``tlast``, not counted

A testbench must send one beat with ``tlast`` after each core reset before its first packet.


Match output
============

A record is transferred at a core edge with ``m_axis_tvalid`` and ``m_axis_tready`` both 1.
``m_axis_tlast`` is 1 with every record. Once ``m_axis_tvalid`` is 1 the record and ``tvalid`` hold
until the transfer, except that a core reset withdraws them.

Records wait in a 16-entry FIFO, counting the one shown on the port. A record that finds 16 held
is dropped and counted in RECORDS_DROPPED, even when a transfer on ``m_axis`` frees an entry at the
same edge. When a packet brings two records and one entry is free, the first is kept and the
second dropped. RECORDS counts the records that entered the FIFO.

Records leave in packet order, and the two records of one packet leave in the order given in the
specification (translated partner first). With the FIFO empty, ``m_axis_tvalid`` rises with a
packet's first record 14 to 16 core edges after the edge that took its third beat (13 edges after
the slot start that took the packet), and a second record follows one edge later.


AHB-Lite slave
==============

The slave decodes ``haddr[11:2]``, ignores ``haddr[1:0]``, and supports only word transfers
(``hsize`` = 2). NONSEQ and SEQ transfers are performed alike, and IDLE and BUSY transfers get an
OKAY response with no action. Every transfer completes with no wait states, with three exceptions:

- A transfer with ``hsize`` other than 2 gets the two-cycle ERROR response and has no effect.
- The first transfer after ``hresetn`` rises is recorded, and ``hreadyout`` stays low until the
  internal reset ends (one ``hclk`` cycle at most). The transfer is then performed.
- A read of a counter (0x080 to 0x098) waits while a snapshot is pending or in flight, so it
  returns the new copy. A snapshot takes at most 16 ``hclk`` cycles with the core clock running,
  and a clock switch adds its pause.

Reads of unmapped addresses return 0 with OKAY. Writes to read-only or unmapped addresses are
ignored with OKAY.

``hresetn`` can fall at any time. A transfer whose data phase has not ended when it falls has no
effect. Every register returns to its reset value whatever the transfer wrote, and no
configuration transfer, table command or snapshot starts from it. The internal reset asserts at
the second ``hclk`` edge after the fall (the third if the first synchronizer flop resolves late).
Until then the slave answers as usual, a counter read included. While the internal reset is asserted, ``hreadyout`` is 1, ``hresp`` is OKAY and
``hrdata`` is 0, and a transfer still in its data phase is ended there with no effect. The
exceptions are the first transfer after ``hresetn`` rises, above, and power-up, where the slave's
registers start in any state and ``hreadyout`` can be 0 until the internal reset has been asserted
for one cycle. The pin is sampled at ``hclk``
edges, so a fall within a flop's setup time before the edge that ends a data phase can be taken
as a fall after that edge. That transfer then takes effect with the ``hwdata`` of that edge, as
any transfer that ends before the fall does. Releases 1.0 to 3.0 perform a write whose data phase
ends at either of the two edges after the fall, with whatever ``hwdata`` then holds, and a
configuration transfer or table command can start from it.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5049_4D02
     - Revision in [7:0]: 0x02 from release 2.2 (the translation interlock); releases 1.0 to 2.1
       read 0x5049_4D01
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] match_en, [1] nat_en. Other bits read 0
   * - 0x008
     - STATUS
     - RO
     -
     - [0] core_ready, [1] clk_lo_active, [2] cfg_pending. Other bits read 0
   * - 0x010
     - SAMPLE_LO
     - RW
     - 0x0000_0000
     - Lowest sampled ``D_back``
   * - 0x014
     - SAMPLE_HI
     - RW
     - 0xFFFF_FFFF
     - Highest sampled ``D_back``
   * - 0x018
     - POOL_PREFIX
     - RW
     - 0
     - Public address pool
   * - 0x01C
     - POOL_MASK
     - RW
     - 0
     - Pool mask. 0 matches every address
   * - 0x020
     - CMD
     - RW
     - 0
     - A write starts a table command. Reads back the fields of the last write. Other bits read 0
   * - 0x024
     - CMD_STATUS
     - RO
     - 0
     - [0] busy, [2:1] result of the last command. Other bits read 0
   * - 0x030 .. 0x03C
     - DATA0 .. DATA3
     - RW
     - 0
     - Entry data, DATA0 = bits [31:0]
   * - 0x040
     - SNAPSHOT
     - WO
     -
     - Writing 1 to bit 0 copies every counter at once. Reads 0
   * - 0x080 .. 0x098
     - Counters
     - RO
     - 0
     - Snapshot values, below

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - core_ready
     - The core is out of reset and the digest-table clear is done. Seen through a two-flop
       synchronizer, so it follows the core within three ``hclk`` cycles
   * - 1
     - clk_lo_active
     - The core clock runs on ``clk_lo``. Changes within three ``hclk`` cycles of the switch.
       Reads 0 whenever ``test_mode`` is 1, where the core runs on ``scan_clk`` (release 1.1,
       ECO 1; in release 1.0 it read 1 in test mode with ``clk_lo`` running and ``clk_sel`` at
       1, and was undefined there while ``clk_lo`` had not run since power-up)
   * - 2
     - cfg_pending
     - A configuration write, or the hclk reset, has not yet reached the core. Set at the end of
       the write's data phase, cleared when the transfer's handshake is complete, within 32 ``hclk``
       cycles of the last write, or of the end of the hclk reset, a clock switch included

.. list-table:: Counters (32 bits, wrapping)
   :header-rows: 1
   :widths: 11 19 40 30

   * - Address
     - Name
     - Counts
     - Counted at
   * - 0x080
     - PACKETS
     - Packets of exactly three beats, parse errors included
     - Slot start + 1
   * - 0x084
     - MISFRAMED
     - Packets dropped for framing
     - Beat with ``tlast`` + 1
   * - 0x088
     - PARSE_ERRORS
     - Packets that were unsupported, malformed or too deep
     - Slot start + 6 (edge 0)
   * - 0x08C
     - SAMPLED
     - Packets sampled (looked up and inserted in the digest tables)
     - Slot start + 11 (edge 5)
   * - 0x090
     - NAT_HITS
     - Translation hits, sampled or not
     - Slot start + 10 (edge 4)
   * - 0x094
     - RECORDS
     - Records that entered the FIFO
     - Slot start + 14 (edge 7 + 1)
   * - 0x098
     - RECORDS_DROPPED
     - Records dropped because the FIFO was full
     - Slot start + 14 (edge 7 + 1)

"Counted at" is the core edge at which the counter steps, in edges after the slot start that took
the packet or after the edge that took the beat with ``tlast``. In parentheses, the same edge on
the specification's seven-cycle chain.

The counters count in the core and are cleared by the core reset. The registers at 0x080 to
0x098 hold the values copied at the last SNAPSHOT and are cleared by the hclk reset. The copy is
made at one core edge for all seven counters, so they agree with each other. A core reset alone
leaves the registers at the last snapshot, and the next one returns the counts since the reset.


Table commands
==============

.. list-table:: CMD fields
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Values
   * - [1:0]
     - op
     - 0 read, 1 write, 2 clear the translation table, 3 invalid
   * - [3:2]
     - table
     - 0 translation, 1 inner digest, 2 translated digest, 3 invalid
   * - [15:8]
     - set
     - 0 to 255
   * - [17:16]
     - way
     - 0 to 3 for the translation table, 0 or 1 for a digest table

.. list-table:: Commands and results
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Outcome
   * - Read, any table
     - Result 0. DATA0..3 are loaded with the entry. A digest entry goes to DATA1:DATA0, and
       DATA3:DATA2 read 0
   * - Write, translation table
     - Result 0. The entry {DATA3, DATA2, DATA1, DATA0} as it was at the CMD write is stored
   * - Clear (table 0)
     - Result 0. All four ways of every set are written with 0, one set per slot, 256 slots. No
       packet is translated from the core edge that takes the clear until a clear finishes
   * - Write to a digest table, op 3, table 3, clear with table other than 0, way 2 or 3 of a
       digest table
     - Result 2, no action
   * - Any command while the core is in reset or clearing the digest tables
     - Result 1, no access, also for a command that would get result 2
   * - CMD written while busy
     - No action. Result 2 at once, kept when the command in flight finishes. That command is
       still carried out, and a read still loads DATA0..3

CMD reads back the fields of every write, also one made while busy. CMD_STATUS.busy is 1 from the
end of the CMD write's data phase until the result is in and the crossing is idle again. With the
core out of reset and its clock running, a read or write is done within 32 ``hclk`` cycles and a
clear within 256 slots plus 32 ``hclk`` cycles. A clock switch adds its pause. The command's fields
and data are captured at the CMD write, so writes to DATA0..3 during a command do not change it.

The host must clear the translation table after power-up, before it sets CONTROL.nat_en, because
the macros power up with random contents and the core reset does not clear them.

From release 2.2 the block itself keeps packets off the table during a clear. From the core edge
at which a clear is taken until a clear finishes, every packet is handled as with nat_en at 0: no
translation read, no hit, no NAT_HITS count, flow reference 0. A core reset in mid-clear leaves
this in force, because the sets not yet cleared still hold their entries, until a later clear
finishes, so a driver must repeat a clear that ended with result 1. A refused or rejected clear
changes nothing. Reads and writes of the table are carried out as before while it is in force,
but translation resumes only after a clear. The power-up rule stays: the interlock's state has no
reset either, and the first clear sets it.


Configuration transfer
======================

CONTROL, SAMPLE_LO, SAMPLE_HI, POOL_PREFIX and POOL_MASK reach the core together, at one core edge.
A transfer starts after each write to one of them and after the hclk reset ends. The core's copy
agrees with the registers once STATUS.cfg_pending has fallen. The core's copy has no reset, and a
transfer is carried out also while the core is in reset or clearing, so a core reset alone leaves
the configuration in force.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Host translation write and a packet's translation read
     - Each packet reads the whole entry, either before or after the write. Packets whose first
       beat is taken after busy falls see the new entry. Packets taken before the CMD write may see
       either, and the order among them is free
   * - Host translation clear and traffic
     - No packet is translated from the core edge that takes the clear until a clear finishes,
       also across a core reset in mid-clear. A packet whose translation read was issued before
       that edge may see an entry either before or after its set is cleared. Releases 1.0 to
       2.1 translate packets by sets not yet cleared, and there the host must clear nat_en first
   * - Host digest-table read and traffic
     - The read returns the entry after every insert whose edge 7 came before the host access.
       Against packets in flight the order is free
   * - Configuration write and traffic
     - Packets taken after cfg_pending falls use the new values. A packet in flight during the
       update can use old values for translation and new ones for sampling
   * - Two configuration writes close together
     - The core ends with both. It may or may not use the values after the first alone for some
       packets
   * - SNAPSHOT and counted events
     - All counters are copied at one core edge. An event at that edge counts in either this copy
       or the next
   * - SNAPSHOT written while one is in flight
     - A second copy follows the first, and the bank ends with the later copy
   * - Counter read after a SNAPSHOT write
     - Waits until the copy has arrived, then returns the new value
   * - SNAPSHOT during the core reset
     - Acknowledged without a copy. The registers take the bank unchanged, which holds the last
       snapshot taken outside a core reset (undefined after power-up)
   * - DATA0..3 written while a read command is in flight
     - The read overwrites them when it completes with result 0
   * - Host command during the core reset or the digest-table clear
     - Result 1, no access. Retry after core_ready is 1
   * - Core reset while a command is in flight
     - Result 1, whether or not the access was made. A retry repeats it with the same outcome,
       because reads and writes are idempotent
   * - hclk reset while a command is in flight
     - The command is carried out if the core has seen it, and its result is lost. CMD_STATUS.busy
       then reads 1 after the reset until the core has finished, and a CMD write meanwhile gets
       result 2
   * - hclk reset while a snapshot is in flight
     - The counter registers read 0 until the next SNAPSHOT. A counter read waits until the old
       handshake is idle, at most 16 ``hclk`` cycles after the internal reset ends, plus a clock
       switch's pause
   * - hclk reset while a configuration transfer is in flight
     - The core takes the old or the new values, then the transfer after the reset loads the reset
       values
   * - Core reset mid-packet
     - The partial packet is lost without being counted. The ingress resumes after the next
       ``tlast``. Records in the FIFO are lost and ``m_axis_tvalid`` falls, even without a
       transfer
   * - Beats offered during the core reset or the clear
     - Not taken (``s_axis_tready`` is 0). They wait with ``tvalid`` held
   * - Clock switch under traffic
     - No beat, packet or record is lost or duplicated. The core and forwarded clocks pause for at
       most 9.8 ns (8.2 ns in the 1.2 GHz grade), and handshakes with ``hclk`` take that much longer
   * - ``clk_sel`` reversed during a switch
     - The switch completes, then the reverse switch starts. The pause is then longer, as the
       specification gives
   * - ``clk_sel`` changed during the core reset
     - Takes effect after the reset, because the legs hold ``clk_hi`` during it
   * - ``m_axis_tready`` low
     - The FIFO absorbs up to 16 records, then records are dropped and counted. Traffic on
       ``s_axis`` is never stopped
   * - A record arrives at a full FIFO as one leaves
     - Dropped and counted
   * - Two records of a packet, one free entry
     - The first kept, the second dropped
   * - First AHB transfer after ``hresetn`` rises
     - Recorded, held by ``hreadyout`` until the internal reset ends, then performed
   * - STATUS read during the core reset
     - core_ready reads 0
