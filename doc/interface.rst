===================
Potto-MFI interface
===================

Potto-MFI sits on one DDR5 channel between the memory controller's PHY (the
host side) and the RDIMM's PHY (the DIMM side). The channel has two 40-bit
subchannels, sc0 and sc1, which are handled independently and share only the
APB register interface, the event log and the timestamp. Commands and write
data pass through unchanged. Read data pass through on their way to the host,
and bits of a burst are flipped (transient faults) or forced (stuck faults)
according to descriptors that software loads over APB3. A stuck fault that has
been hit once is kept in a sticky overlay and forced on every later read of
its burst until software clears it. From release 1.1, software can also arm
and disarm each subchannel as a whole. Each injection writes a timestamped record
to an event log, which software drains over APB.


Ports
=====

The top module is ``potto_mfi``. Its ports are declared in the order clocks,
resets, host sc0, host sc1, DIMM sc0, DIMM sc1, APB, ``ts_sync`` and scan. In
the table, N stands for the subchannel number, 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.5 GHz (DDR5-6000) or 1.6 GHz (DDR5-6400).
   * - ``clk_phy``
     - in
     - 1
     -
     - Clock of the PHY-facing port registers. Same frequency as
       ``clk_core``, rising a quarter period later.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to the others.
   * - ``clk_ts``
     - in
     - 1
     -
     - Timestamp clock, 156.25 MHz, asynchronous to the others.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the ``clk_core`` and ``clk_phy`` domains, active low.
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low.
   * - ``rst_ts_n``
     - in
     - 1
     - async
     - Reset of the ``clk_ts`` domain, active low.
   * - ``host_scN_cs_n``
     - in
     - 4
     - clk_phy
     - Chip selects from the host. Bit 2p + r is rank r in phase p.
   * - ``host_scN_ca``
     - in
     - 28
     - clk_phy
     - Command and address. Bits 14p + 13 to 14p carry CA13 to CA0 of
       phase p.
   * - ``host_scN_wrdata``
     - in
     - 160
     - clk_phy
     - Write data. Beat b of the cycle is in bits 40b + 39 to 40b. Beats 0
       and 1 belong to phase 0, beats 2 and 3 to phase 1.
   * - ``host_scN_wrdata_en``
     - in
     - 2
     - clk_phy
     - Bit p is 1 when phase p carries two write beats.
   * - ``host_scN_rddata``
     - out
     - 160
     - clk_phy
     - Read data to the host, packed as the write data.
   * - ``host_scN_rddata_valid``
     - out
     - 2
     - clk_phy
     - Bit p is 1 when phase p carries two read beats.
   * - ``dimm_scN_cs_n``
     - out
     - 4
     - clk_phy
     - ``host_scN_cs_n`` three cycles later.
   * - ``dimm_scN_ca``
     - out
     - 28
     - clk_phy
     - ``host_scN_ca`` three cycles later.
   * - ``dimm_scN_wrdata``
     - out
     - 160
     - clk_phy
     - ``host_scN_wrdata`` three cycles later.
   * - ``dimm_scN_wrdata_en``
     - out
     - 2
     - clk_phy
     - ``host_scN_wrdata_en`` three cycles later.
   * - ``dimm_scN_rddata``
     - in
     - 160
     - clk_phy
     - Read data from the DIMM, packed as the write data.
   * - ``dimm_scN_rddata_valid``
     - in
     - 2
     - clk_phy
     - Bit p is 1 when phase p carries two read beats.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 controls.
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle that completes a read.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1 in the cycle that completes an access, else 0.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, 1 only in the completing cycle of a refused access.
   * - ``ts_sync``
     - in
     - 1
     - clk_ts
     - 1 clears the timestamp counter at the next ``clk_ts`` edge.
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, used in shift mode only.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, without functional meaning. They are 0 in the RTL
       and carry chain data once the chains are stitched.

Every PHY-side port is sampled or driven by a port register at the rising edge
of ``clk_phy``. The APB ports are sampled at ``pclk`` and ``ts_sync`` at
``clk_ts``.


Clocks, phases and latencies
============================

``clk_core`` runs at a quarter of the DDR5 data rate, 1.5 GHz for DDR5-6000
(T = 666.7 ps) and 1.6 GHz for DDR5-6400 (T = 625 ps). ``clk_phy`` comes from
the same PLL and rises T/4 (166.7 or 156.25 ps) after ``clk_core`` at the
pins. ``pclk`` and ``clk_ts`` are asynchronous to the core and to each other.
Everything below is counted in cycles and phases, the same at both grades.

The PHY interfaces run at a 1:2 ratio with a DRAM clock of twice the core
clock, 3.0 or 3.2 GHz. A core cycle
holds two DFI phases. Each phase carries one command slot and two data beats.
Phases are numbered 2k + p for phase p of core cycle k, counted at the port
registers. A BL16 burst covers eight consecutive phases. These span four core
cycles, or parts of five when the burst starts in phase 1.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30 10

   * - Signals
     - Sampled
     - Driven
     - Latency
   * - ``cs_n``, ``ca``, ``wrdata``, ``wrdata_en``
     - host input pins at ``clk_phy`` edge k
     - DIMM output pins from ``clk_phy`` edge k + 3
     - 3 cycles
   * - ``rddata``, ``rddata_valid``
     - DIMM input pins at ``clk_phy`` edge k
     - host output pins from ``clk_phy`` edge k + 5
     - 5 cycles

Both latencies are exact and fixed. Outside reset, every DIMM-side output
equals the matching host-side input three cycles earlier, and every host-side
output equals the matching DIMM-side input five cycles earlier. The only
exception is read-data bits that the rewrite changes in valid phases of a
matched burst (see `Fault queue and read matching`_). Nothing stalls and there
is no back-pressure. Column commands on a subchannel are at least eight phases
apart (see `Protocol errors`_), so each subchannel carries and rewrites one
BL16 burst every four core cycles, the full rate of the data bus.


Command decoding
================

Each subchannel decodes its own command stream to keep the state of its banks
and to rebuild the address of each access. Decoding never changes what is
passed on.

Commands
--------

A command starts in a phase in which at least one rank has ``cs_n`` low,
unless that phase is the second cycle of a two-cycle command. As in DDR5, a
command whose first cycle has CA1 = 0 takes two cycles and one with CA1 = 1
takes one. The second cycle of a two-cycle command is never decoded as a
command, whatever its ``cs_n`` and CA bits are. A two-cycle command that starts
in phase 1 ends in phase 0 of the next core cycle.

In the table, CA bit i of phase p is ``ca[14p + i]``, and 1 is H. BG is the
bank group, BA the bank, R the row and C the column. The chip-ID bits CA13 to
CA11 of the first cycle, and its CA5 for every command but ACT, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 7 40 25

   * - Command
     - CA0 to CA4
     - Cycles
     - Fields
     - Effect
   * - ACT
     - 0 0 x x x
     - 2
     - BG[2:0] = CA[10:8], BA[1:0] = CA[7:6], R[3:0] = CA[5:2]. Second
       cycle: R[16:4] = CA[12:0], R17 = CA13.
     - Opens the bank with row R.
   * - RD, RDA
     - 1 0 1 1 1
     - 2
     - BG and BA as for ACT. Second cycle: C2 = CA0, C3 = CA1,
       C[10:4] = CA[8:2], CA10 = 0 for RDA (auto-precharge).
     - Looked up, gets a queue entry. RDA then closes the bank.
   * - WR, WRA
     - 1 0 1 1 0
     - 2
     - As for RD, with CA10 = 0 for WRA.
     - Looked up. WRA then closes the bank.
   * - MRR
     - 1 0 1 0 1
     - 2
     - None used.
     - Gets a pass-through queue entry.
   * - MRW and every other code with CA1 = 0
     - 
     - 2
     - 
     - None.
   * - PREpb
     - 1 1 0 1 1
     - 1
     - BG and BA as for ACT.
     - Closes the bank.
   * - PREab, PREsb
     - 1 1 0 1 0
     - 1
     - CA10 = 0 selects all banks (PREab). CA10 = 1 selects bank BA in every
       bank group (PREsb).
     - Closes the banks.
   * - REFab, REFsb
     - 1 1 0 0 1
     - 1
     - 
     - None.
   * - Every other code with CA1 = 1
     - 
     - 1
     - 
     - None.

Ranks
-----

Each subchannel has two ranks. A one-cycle command applies to every rank whose
``cs_n`` is low. The target of a two-cycle command is the rank whose ``cs_n``
is low in the first cycle and high in the second. A rank whose ``cs_n`` is low
in both cycles is a non-target rank that the host is using for on-die
termination, and the command does not apply to it. A two-cycle command with
exactly one target is executed for that rank. With no target or two targets it
is a protocol error, whatever its code.

Bank state
----------

Each subchannel keeps a valid bit and an 18-bit row for each of its 64 banks
(2 ranks, 8 bank groups, 4 banks). Reset closes every bank. ACT opens its bank
with its row, and an ACT to an open bank replaces the row without being
counted. PREpb, PREsb and PREab close banks. RDA and WRA use the open row and
then close their bank. Each command sees the state left by every earlier
command of its subchannel, however close together they are. A command with no
target changes nothing. A command with two targets is a protocol error and is
never looked up, but each rank of the DIMM executes it, so an ACT opens the
bank and an RDA or WRA closes it in both ranks. An RDA or WRA that comes too
close to the previous column command still closes its bank, for the same
reason.

Protocol errors
---------------

A command is a protocol error in these cases:

* A column command (RD, RDA, WR, WRA or MRR) whose first cycle comes less
  than 8 phases after the first cycle of the previous column command of its
  subchannel, whether or not that one was an error.
* RD, RDA, WR or WRA to a closed bank.
* A two-cycle command with zero or two target ranks.

An errored command is passed on unchanged, is never looked up, and writes no
record. It adds one to ``PROTOCOL_ERRORS`` however many of the cases apply. A
read to a closed bank whose spacing is legal still gets a pass-through queue
entry, because the DIMM may return data for it. A command that is too close,
or has zero or two targets, gets no queue entry.


Burst address and burst order
=============================

Every RD, RDA, WR and WRA that is not a protocol error is given a 31-bit burst
address, built from its rank, bank group, bank and column and the open row of
its bank.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Source
   * - 30
     - rank
     - target rank
   * - 29:27
     - bank group
     - BG[2:0]
   * - 26:25
     - bank
     - BA[1:0]
   * - 24:7
     - row
     - open row of the bank
   * - 6:0
     - column
     - C[10:4]

C3 and C2 are not part of the burst address. They choose the order in which a
read returns the 16 beats of its burst, and every order returns the same 16
beats. Fault targets name logical beats, numbered 0 to 15 in column order. A
read whose C3:C2 equals o returns logical beat b at arrival position b XOR 4o.
Arrival positions count the beats of the burst on the bus from 0, two per
phase, and the earlier beat of a phase is the one in its lower 40 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - C3:C2
     - Logical beats in arrival order
   * - 00
     - 0 1 2 3, 4 5 6 7, 8 9 10 11, 12 13 14 15
   * - 01
     - 4 5 6 7, 0 1 2 3, 12 13 14 15, 8 9 10 11
   * - 10
     - 8 9 10 11, 12 13 14 15, 0 1 2 3, 4 5 6 7
   * - 11
     - 12 13 14 15, 8 9 10 11, 4 5 6 7, 0 1 2 3

Writes always arrive in logical order, and their C3:C2 are ignored. Writes are
never modified.


Fault targets
=============

A target names one bit or one x4 device symbol of one logical beat. It is 16
bits wide and has the same format in a range descriptor and in a cell-table
entry.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - kind
     - 0 transient, 1 stuck.
   * - 14
     - width
     - 0 one bit, 1 one x4 symbol.
   * - 13:10
     - beat
     - Logical beat, 0 to 15.
   * - 9:4
     - position
     - Bit 0 to 39 of the beat, or device 0 to 9. Device d is bits 4d + 3 to
       4d.
   * - 3:0
     - pattern
     - Transient symbol: XOR mask of the device's four bits. Stuck bit: the
       forced value is bit 0. Stuck symbol: the forced four bits.

A transient bit target flips its bit. A stuck target forces its bit or symbol
to the pattern. A target whose position is 40 or more (bit) or 10 or more
(symbol) does nothing, and its source is not counted as a hit.


Range descriptors
=================

Each subchannel has ``RANGE_DESCRIPTORS`` descriptors (27 as built, a
parameter with a range of 16 to 64; the register map leaves descriptors 27 to
63 unmapped). A descriptor holds an enable bit, a 31-bit value, a 31-bit
mask and a target. Descriptor i hits a burst address A when it is enabled and
((A XOR value) AND mask) = 0, so a mask bit of 1 compares that address bit and
0 ignores it. All enabled descriptors are compared for every RD, RDA, WR and
WRA that is looked up (see `Arming`_). When several hit, the one with the lowest
index wins, and the others are not used. A winner with an invalid target
contributes nothing.

Reset clears every enable. Value, mask and target are not reset. Software
writes the enable last, in the same word as the target. To change an enabled
descriptor under traffic, software first writes ``CONTROL`` with the enable at
0, then ``VALUE`` and ``MASK``, then ``CONTROL`` with the enable at 1.


Cell table
==========

Each subchannel has a cell table of four ways with 256 entries each. An entry
names one burst address and one target.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - 
     - 0
   * - 47:32
     - target
     - As in `Fault targets`_.
   * - 31
     - valid
     - 1 for a live entry.
   * - 30:0
     - address
     - Burst address.

Way w is indexed by its own hash h_w of the burst address. The address is
rotated left by 7w bits within its 31 bits, and the rotated value r is folded
to 8 bits.

  h_w = r[7:0] XOR r[15:8] XOR r[23:16] XOR {0, r[30:24]}

Way w hits when the entry at set h_w(A) is valid and its address equals A.
Every way that hits applies its target, so one burst address can carry up to
four cell targets. Software must write the entry for address A into set
h_w(A) of way w. The hardware does not check this, and an entry in another set
never hits.

Worked example. Rank 1, bank group 5, bank 2, row 0x2A5C3 and column
C[10:4] = 0x31 give the burst address 0x6D52E1B1.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Way
     - Rotated address r
     - Bytes r[7:0], r[15:8], r[23:16], r[30:24]
     - Set h_w
   * - 0
     - 0x6D52E1B1
     - 0xB1, 0xE1, 0x52, 0x6D
     - 0x6F (111)
   * - 1
     - 0x2970D8ED
     - 0xED, 0xD8, 0x70, 0x29
     - 0x6C (108)
   * - 2
     - 0x386C76A9
     - 0xA9, 0x76, 0x6C, 0x38
     - 0x8B (139)
   * - 3
     - 0x363B54B8
     - 0xB8, 0x54, 0x3B, 0x36
     - 0xE1 (225)

A stuck 1 on bit 17 of logical beat 5 of this burst is target 0x9511. To put it
in way 2 of sc0, software writes 0x9511 to ``TARGET`` at 0x545C and then
0xED52E1B1 (valid and address) to ``ENTRY`` at 0x5458. A read of this burst
with C3:C2 = 01 returns logical beat 5 at arrival position 1. When that burst
starts in phase 0 of a cycle, the bit is ``rddata[57]`` of that cycle.

The clear walk after reset invalidates every entry (see `Clear walk`_).
Traffic never writes the cell table.


Applying faults to a read
=========================

A read that is looked up collects the range winner's target, the targets of
every hitting cell way, and the valid slots of its sticky-overlay entry. Each
data bit of the burst leaves the block as

  out = ((in XOR flip) AND NOT force_mask) OR force_value

Transient targets are combined into ``flip`` by OR, so two transient targets on
one bit flip it once. Stuck targets and overlay slots set ``force_mask`` and
``force_value``, so a forced bit takes its forced value whatever the transient
targets do. When several forcing sources name one bit, the existing overlay
slots come first, slot 0 before slot 1 and so on. This read's own stuck targets
follow, the range winner first and then cell ways 0 to 3. The first source in
this order gives the bit its value.

The read that allocates a stuck target is itself forced. A stuck target that
could not be stored (full set, full entry, or clear walk) is still applied to
its own read. A write with a stuck hit updates the overlay and writes a record,
but its data are never changed.

Arming
------

From release 1.1, the ``INJECT`` register arms each subchannel for injection.
Both bits are 1 after a core reset, so software that never accesses ``INJECT``
sees the behaviour of release 1.0. Only an access to 0x008 tells the two
apart, because release 1.0 refuses it. A command of an armed subchannel is looked up
as described above, and the rules for looked-up commands in this document
apply to it.

A command of a subchannel that is not armed is not looked up. It is passed on
and tracked as before, and a read still gets its queue entry, but the entry
carries no targets, so the burst passes unchanged, as for a read to a closed
bank. The command writes no record, so ``INJECTIONS`` does not count it and the
log does not see it. No descriptor, cell way or overlay set is read for it, so
it has no stuck hit to allocate, and ``REFUSED`` does not count it, during the
clear walk too. Entries already in
the overlay stay as they are. They are not forced while the subchannel is not
armed, and they are forced again on every read that is looked up after the
subchannel is armed again. APB access to the descriptors, the cell table, the
overlay, the log and the counters, the clear walk and ``OVERLAY_CLEAR`` work
as in an armed subchannel. Latencies and throughput do
not depend on ``INJECT``.

A command is armed or not according to the value of ``INJECT`` in cycle 2 of
its lookup path (see `Minimum read latency`_), in which the command tracker
decodes it. Everything that follows for that command, its targets, its record
and its overlay merge, depends on that value only. A write to ``INJECT``
changes both bits at one ``clk_core`` edge, so two commands of the two
subchannels whose cycle 2 is the same core cycle always see the same value.
Note that a command that starts in phase 1 reaches its cycle 2 one core cycle
later than one that starts in phase 0 of the same cycle. The edge comes three ``clk_core``
edges after the one at which the core side takes the access, and before the
access completes on APB.


Sticky overlay
==============

Organisation
------------

Each subchannel has a two-way overlay of 256 sets. The set of burst address A
is h_0(A), the same hash as cell way 0. Each way holds a tag and up to eight
slots.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Meaning
   * - tag
     - 33:32
     - 0
   * - 
     - 31
     - valid
   * - 
     - 30:0
     - burst address
   * - slots
     - 16i + 15 to 16i
     - slot i, i = 0 to 7

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Slot bits
     - Field
     - Meaning
   * - 15
     - valid
     - 1 for a stored target.
   * - 14
     - width
     - As in the target.
   * - 13:10
     - beat
     - As in the target.
   * - 9:4
     - position
     - As in the target.
   * - 3:0
     - value
     - The pattern of the stored target.

The valid slots of an entry are always slots 0 to n - 1 without gaps. Slots
have no meaning while their tag is invalid.

Lookup, allocation and merge
----------------------------

Every RD, RDA, WR and WRA that is looked up reads its set, because a write
with a stuck hit merges into the entry that it finds. A way hits when its tag
is valid and equals the burst address, and for a read the valid slots of that
way are then applied.

A looked-up RD, RDA, WR or WRA with at least one stuck hit (from the range
winner or any cell way) then updates the overlay. Its new stuck targets are
taken in the order range winner, cell ways 0 to 3.

* If a way hits, each new target is stored in the lowest free slot. A target
  with the same width, beat and position as a valid slot, or as a new target
  stored before it by the same command, takes no slot and changes nothing. The
  existing slot keeps its value until it is cleared.
* If no way hits, way 0 is allocated when its tag is invalid, else way 1 when
  its tag is invalid. The tag is written with the burst address, and the new
  targets fill slots 0 upwards as above.
* If both tags are valid for other addresses, nothing is stored (full set).
* If the free slots cannot take every new target, as many as fit are stored in
  order and the rest are dropped (full entry).

A full set, a full entry and a stuck hit during the clear walk are refusals.
Each command with a refusal adds one to ``REFUSED`` and sets the refused flag
of its record.

Each command sees the overlay as left by every earlier command of its
subchannel. Lookups, merges and write-backs in flight are forwarded inside the
pipeline, so a read that follows a stuck hit to the same burst address is
forced, however close the two commands are.

Software clears
---------------

``OVERLAY_CLEAR`` clears one way of one set, or every set of the subchannel. A
clear writes the tag word 0 and leaves the slots. A single clear completes on
APB once its tag write is done. A clear of all sets walks through the 256 sets,
clearing both ways of a set at a time in cycles that lookups and write-backs
leave free. Its APB access completes only when the walk has ended, which takes
at most 520 core cycles. Each set is cleared when the walk reaches it.

A command whose lookup comes before the clear of its set and way is forced
with the old slots. If it stores new stuck targets, its write-back comes after
the clear and keeps only its own new targets and its tag, placed from slot 0
in their order. A command whose lookup comes after the clear sees the cleared
way.


Clear walk
==========

SRAM contents are not cleared by reset. After ``rst_core_n`` is released, each
subchannel writes zero to all 256 sets of its four cell ways and its two tag
ways. The walk uses only cycles that no lookup needs, and ends within 520 core
cycles. While it runs, the walk-busy bit of the subchannel in ``STATUS`` is 1,
lookups in the cell table and overlay miss (range descriptors still work),
every stuck hit is refused, and ``ENTRY`` reads and writes, ``TARGET`` reads,
overlay reads and ``OVERLAY_CLEAR`` writes wait. Other accesses proceed.


Fault queue and read matching
=============================

Queue entries
-------------

Read data return in command order, and each burst is matched to its command by
time. Each RD, RDA and MRR that has legal spacing and one target gets one queue
entry, in command order. The entry holds the phase of the command's first
cycle at the host input pins (its stamp), its C3:C2 and the targets to apply.
MRR entries, and entries of reads to closed banks or of a subchannel that is
not armed, carry no targets and pass their burst unchanged.

``READ_LATENCY`` (RL) is the number of phases from a read command's first
cycle at the host input pins to the phase in which its first beat pair is at
the DIMM input pins. It is programmed between 24 and 88 and is 40 after reset.

Framing and matching
--------------------

A burst is up to eight consecutive valid phases at the DIMM input. A valid
phase after a phase that is not valid, or after eight valid phases, starts a
new burst. A burst shorter than eight phases is rewritten for the beats it has.
A burst that starts in phase s takes the head entry of the queue when s lies
within one phase of stamp + RL (``|s - (stamp + RL)| <= 1``). Its targets are
then applied to the beats of this burst only. Back-to-back bursts that share a
core cycle are each matched to their own entry.

An entry whose window has passed (the DIMM input has reached phase
stamp + RL + 2 without a burst starting in the window) is dropped and adds one
to ``STALE_ENTRIES``. A read that the registering clock driver blocked ends
this way. When the head leaves, every entry behind it whose window has passed
is dropped in the same core cycle, so the oldest entry whose window is still
open is at the head however many entries were dropped at once. A burst that
finds no matching head entry passes unchanged and adds one to
``UNMATCHED_BURSTS``. The burst of a read issued just before a core reset ends
this way, because the reset empties the queue. Stamps are 8-bit phase counts
and are compared modulo 256, more than twice the span of the queue (see
`Queue depth`_).

``READ_LATENCY`` should be written while no reads are in flight. Entries that
are in the queue when it changes are matched against the new value. When it is
lowered, the entries whose windows have passed under the new value are dropped
together, and from the cycle in which the new value applies every burst that
starts in its entry's window under that value takes the entry.

Minimum read latency
--------------------

The lookup path takes at most ten core cycles, counted from the cycle in which
the host input register holds the command's last CA phase to the cycle in
which its entry is at the queue output:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage
   * - 0
     - host input register
   * - 1
     - C1
   * - 2, 3
     - command tracker, burst address
   * - 4 to 9
     - range match, cell table and overlay in parallel, at most six stages
   * - 10
     - entry at the queue output

The rewrite uses the head entry in the cycle after a burst's first beat pair
is in the DIMM input register. The earliest burst that an entry accepts starts
at phase stamp + RL - 1. For a command that starts in phase 0 of cycle n, this
needs n + 10 <= n + floor((RL - 1)/2) + 1, so RL >= 19. For one that starts in
phase 1, the last CA phase is in cycle n + 1, and n + 11 <= n + floor(RL/2) + 1
gives RL >= 20. The register's lower limit of 24 keeps two core cycles in hand
for one more stage in the lookup or the rewrite. A DDR5 DIMM never returns
data that early, because the pass-through alone takes six phases and the
shortest CAS latency is 22.

Queue depth
-----------

An entry stays in the queue at most until the DIMM input reaches phase stamp +
RL + 2, and its drop may take effect one core cycle later. That cycle counts
for the depth and for the time of the count only, because an entry whose
window has passed never meets a burst. The entries present
at any phase P therefore have stamps in a span of RL + 4 phases, at most 92
phases at RL = 88. Entries are at least 8 phases apart, because only column
commands with legal spacing get one. A span of 92 phases holds at most 12
stamps that are 8 apart, for example P - 88, P - 80 and so on up to P. The
queue has 12 entries. An entry that arrives at a full queue is dropped and adds
one to ``QUEUE_OVERFLOW``. With ``READ_LATENCY`` in range this cannot happen,
and the counter is a guard.


Records and event log
=====================

Records
-------

A record is written for every looked-up RD or RDA with at least one target to
apply (a range or cell hit with a valid target, or existing overlay slots),
and for every looked-up WR or WRA with at least one stuck hit. It is written
when the command's lookup completes, so a read whose burst never returns still
has its record. A subchannel writes at most one record every four core
cycles. ``INJECTIONS`` counts the records of its subchannel, whether or not
the log has room for them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - timestamp[31:0]
   * - 1
     - 15:0
     - timestamp[47:32]
   * - 1
     - 16
     - timestamp valid (``ts_valid`` when the record was written)
   * - 1
     - 17
     - subchannel
   * - 1
     - 18
     - range hit. For a write, only a stuck range winner counts.
   * - 1
     - 19
     - cell hit. For a write, only stuck cell targets count.
   * - 1
     - 20
     - overlay hit, existing slots applied (reads only)
   * - 1
     - 21
     - overlay written, a new tag or at least one new slot stored
   * - 1
     - 22
     - refused (full set, full entry or clear walk)
   * - 1
     - 23
     - write command
   * - 1
     - 29:24
     - range index, 0 without a range hit
   * - 1
     - 31:30
     - lowest cell way counted in bit 19, 0 without a cell hit
   * - 2
     - 30:0
     - burst address
   * - 2
     - 31
     - 0
   * - 3
     - 7:0
     - bit i set when existing slot i was applied (reads only)
   * - 3
     - 9:8
     - C3:C2 of the read, 0 for a write
   * - 3
     - 31:10
     - 0

The timestamp fields are 0 when bit 16 is 0.

Event log
---------

The log holds 512 records in two SRAM banks. Entry i is in bank i mod 2 at row
i/2. Records are stored in the order of the core cycle in which their command's
last CA phase is in the host input register, sc0's first within a cycle. A
record that finds the log full is dropped and adds one to ``LOG_DROPPED``. When
one entry is left, sc0's record is stored and sc1's is dropped.

Software reads the record at the read pointer through ``LOG_DATA0`` to
``LOG_DATA3`` (words 0 to 3). These reads have no side effect. A write to
``LOG_POP`` advances the read pointer and is ignored when the log is empty.
``LOG_COUNT`` gives the number of stored records, 0 to 512.


Timestamp
=========

The timestamp is a 48-bit count of ``clk_ts`` cycles. At each ``clk_ts`` edge
it loads 0 when ``ts_sync`` is 1 and counts up by one otherwise. It crosses into
the core in Gray code, and the core takes a value when two consecutive samples
agree. ``ts_valid`` is 1 once the ``clk_ts`` domain is out of reset and the
core has taken a value since. Until ``clk_ts`` has run with ``rst_ts_n``
asserted, ``ts_valid`` and the timestamps of records are undefined.

A Gray register follows the counter one ``clk_ts`` cycle later. Each of its
bits passes a two-flop synchronizer, the core takes a sample only when it
equals the one before, and one more stage converts it to binary. For a record,
let E be the sixth ``clk_core`` rising edge after the ``clk_phy`` edge at which
the host input register captures the command's last CA phase. The record
carries the count that the counter held just before the last ``clk_ts`` rising
edge before E. A Gray code that changes less than one core period before E can
be taken one cycle later, so the record may instead carry the count that this
rule gives for the ``clk_core`` edge before E. It never carries a later count,
or a mixture of two counts, even where a ``ts_sync`` load or a timestamp reset
changes many bits at once. Records in log order therefore carry counts that
never decrease, except across a load or a reset. The timestamp of a record
differs by at most two from the count at the time its command's first cycle was
at the host pins.


Registers
=========

Every register is 32 bits wide, and bits not listed read 0 and are ignored on
write. An access to an address not listed is refused (see `APB access`_).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Access
     - Meaning
   * - RO
     - Read only. A write has no effect and is not refused.
   * - RW
     - Read and write.
   * - WO
     - Write only. A read returns 0 without an error.
   * - RC
     - Read only. A write of any value clears it to 0.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Addresses
     - Contents
   * - 0x0000 to 0x001F
     - Global registers
   * - 0x0020 to 0x003F
     - Event log
   * - 0x0100 to 0x011F
     - sc0 registers
   * - 0x0180 to 0x019F
     - sc1 registers
   * - 0x1000 to 0x13FF
     - sc0 range descriptors, 0x10 each
   * - 0x1400 to 0x17FF
     - sc1 range descriptors, 0x10 each
   * - 0x4000 to 0x5FFF
     - sc0 cell table
   * - 0x6000 to 0x7FFF
     - sc1 cell table
   * - 0x8000 to 0xBFFF
     - sc0 overlay, read only
   * - 0xC000 to 0xFFFF
     - sc1 overlay, read only

Global and event log registers
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504D4649
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000000B
     - [0] sc0 walk busy, [1] sc1 walk busy, [2] ``ts_valid``, [3] log
       empty, [4] log full.
   * - 0x008
     - ``INJECT``
     - RW
     - 0x00000003
     - [0] sc0 armed, [1] sc1 armed (see `Arming`_). Refused in release 1.0.
   * - 0x020
     - ``LOG_COUNT``
     - RO
     - 0
     - [9:0] stored records.
   * - 0x024
     - ``LOG_DROPPED``
     - RC
     - 0
     - [15:0] records dropped for a full log, saturating at 0xFFFF.
   * - 0x028
     - ``LOG_POP``
     - WO
     - 
     - Any write advances the read pointer.
   * - 0x030
     - ``LOG_DATA0``
     - RO
     - 0
     - Word 0 of the record at the read pointer, 0 when empty.
   * - 0x034
     - ``LOG_DATA1``
     - RO
     - 0
     - Word 1.
   * - 0x038
     - ``LOG_DATA2``
     - RO
     - 0
     - Word 2.
   * - 0x03C
     - ``LOG_DATA3``
     - RO
     - 0
     - Word 3.

The walk-busy bits are 1 from the release of ``rst_core_n`` until the clear
walk of their subchannel ends.

Subchannel registers
--------------------

The base is 0x100 for sc0 and 0x180 for sc1. The counters are 16 bits and
saturate at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``READ_LATENCY``
     - RW
     - 40
     - [6:0] read latency in phases, 24 to 88. A write outside that range is
       refused and leaves the value unchanged.
   * - 0x04
     - ``PROTOCOL_ERRORS``
     - RC
     - 0
     - [15:0] commands that were protocol errors.
   * - 0x08
     - ``STALE_ENTRIES``
     - RC
     - 0
     - [15:0] queue entries dropped after their window.
   * - 0x0C
     - ``UNMATCHED_BURSTS``
     - RC
     - 0
     - [15:0] bursts that matched no entry.
   * - 0x10
     - ``REFUSED``
     - RC
     - 0
     - [15:0] commands with a refused stuck target.
   * - 0x14
     - ``INJECTIONS``
     - RC
     - 0
     - [15:0] records written by the subchannel.
   * - 0x18
     - ``QUEUE_OVERFLOW``
     - RC
     - 0
     - [15:0] queue entries dropped at a full queue.
   * - 0x1C
     - ``OVERLAY_CLEAR``
     - WO
     - 
     - [31] all sets, [8] way, [7:0] set. With bit 31 set, bits 8 to 0 are
       ignored. The access completes when the clear is done.

Range descriptors
-----------------

Descriptor i of subchannel sc is at 0x1000 + sc * 0x400 + i * 0x10, for i below
``RANGE_DESCRIPTORS``. Offset 0xC and descriptors from ``RANGE_DESCRIPTORS`` to
63 are not mapped.

.. list-table::
   :header-rows: 1
   :widths: 10 15 8 17 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ``VALUE``
     - RW
     - undefined
     - [30:0] compare value.
   * - 0x4
     - ``MASK``
     - RW
     - undefined
     - [30:0] compare mask, 1 compares.
   * - 0x8
     - ``CONTROL``
     - RW
     - enable 0, target undefined
     - [31] enable, [15:0] target.

Cell table
----------

The entry of way w and set s of subchannel sc is at
0x4000 + sc * 0x2000 + w * 0x800 + s * 8. Each subchannel has one staging
register for the target, which reset sets to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ``ENTRY``
     - RW
     - 0 after the walk
     - Read: entry bits [31:0]. Write: [31] valid and [30:0] address are
       written to the entry together with the staged target, in one SRAM
       write.
   * - 0x4
     - ``TARGET``
     - RW
     - 0 after the walk
     - Read: entry bits [47:32]. Write: [15:0] goes to the staging register
       of the subchannel and nothing else changes.

The staged target stays in place after it is written to an entry, so one
``TARGET`` write can serve several ``ENTRY`` writes.

Overlay
-------

Set s of way w of subchannel sc is at 0x8000 + sc * 0x4000 + w * 0x2000 +
s * 0x20. Every word is read only.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Reset
     - Fields
   * - 0x00
     - 0 after the walk
     - Tag bits [31:0], valid and burst address.
   * - 0x04 + 4k
     - undefined
     - Slot 2k in [15:0] and slot 2k + 1 in [31:16], for k = 0 to 3.

Offsets 0x14 to 0x1C of each set are not mapped. Each read is one SRAM read,
so two words read under traffic can come from different states of the entry.


APB access
==========

The slave follows APB3. An access has a setup phase and an access phase, and
``apb_pready`` is 0 in the access phase until the cycle that completes it. The
number of wait states varies, because each access crosses into the core and
back. An access that waits for nothing completes within 8 ``pclk`` cycles of
its setup phase. An ``ENTRY`` read or write, a ``TARGET`` read, an overlay read
and an ``OVERLAY_CLEAR`` write also wait for a free SRAM cycle, which comes
within four core cycles, and for the clear walk after a reset. An
``OVERLAY_CLEAR`` write with bit 31 set waits for its own walk, at most 520
core cycles.

An access is refused with ``apb_pslverr`` = 1 in its completing cycle when its
address is not mapped, when it writes the overlay window, when it writes
``READ_LATENCY`` outside 24 to 88, or when the core is in reset. A refused
access has no effect, and a refused read returns 0.

Registers and tables live in the ``clk_core`` domain. The slave and the core
side exchange each access by a four-phase request and acknowledge. The slave
raises a request only when it sees the acknowledge low. The core side takes a
request only after it has seen the request low since the last one it took,
also after a core reset. If the request falls before the core side has
acknowledged it, which happens when ``rst_apb_n`` cuts an access short, the
core side completes or abandons that access without acknowledging it, and only
then takes the next request. An access cut short by ``rst_apb_n`` therefore
takes full effect or none, and its completion is never reported as that of a
later access.

The slave refuses accesses while it sees the core in reset. Every core reset,
however short, also toggles a notice that the slave echoes back. When the
slave sees the notice, it refuses the access that it has passed to the core
side or passes at that edge, unless the core side answered it before the
reset. After a core reset the core side takes a request only once it has seen
the echo and then the request low, and an answer that it gave before the reset
is kept until the slave has taken it. A refused access never takes effect, and
the two sides never wait on each other.

An access whose setup phase is sampled while ``rst_core_n`` is low is refused,
unless an earlier core reset ended less than five ``pclk`` edges before the
assertion. An access whose setup phase is sampled at one of the first three
``pclk`` edges after the assertion, once the pin has risen again, is refused or
served after the reset. It is served, for example, when it waits at the notice
for the previous access's acknowledge to fall and so is passed an edge later,
or when an APB reset clears the notice before the slave sees it. The figures
are in `Resets`_.


Resets
======

Each reset is asynchronous and active low. Inside, each clock domain has its
own synchronizer, which asserts at once and releases two edges of its clock
after the pin rises. Every other flop with a reset takes it at a clock edge, so
the clocks must run for a reset to take effect. Resets may be asserted and
released in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Reset
     - While asserted
     - Seen by the other domains
     - After release
   * - ``rst_core_n``
     - Every ``clk_core`` and ``clk_phy`` flop resets. Banks close, the queue
       and log empty, counters clear, descriptor enables clear,
       ``READ_LATENCY`` returns to 40, ``INJECT`` to 0x3. Host inputs are not
       passed on and DIMM
       read data are dropped. DIMM outputs are idle (``cs_n`` all 1,
       ``wrdata_en`` 0), and host ``rddata_valid`` is 0.
     - APB accesses are refused. An access in progress at the assertion
       completes with the core side's answer if that answer came before the
       assertion, and is otherwise refused with no effect. Either way it
       completes by the fifth ``pclk`` edge after the assertion. A refusal
       comes at the fourth or fifth edge, or sooner when an earlier
       assertion, less than five edges before the access's setup phase,
       refuses it. An access whose setup phase is sampled while the pin is
       low is refused, unless an earlier core reset ended less than five
       edges before the assertion. An access whose setup phase is sampled at
       one of the first three ``pclk`` edges after the assertion, once the
       pin has risen again, is refused or served after the reset.
       An access made before ``clk_core`` has first run is refused, or waits
       until ``clk_core`` runs. The timestamp runs on.
     - The port registers accept traffic from the third ``clk_phy`` edge
       after the pin rises. The clear walk runs. An APB access whose setup
       phase is sampled from the sixth ``pclk`` edge after the pin rises is
       served, or from the seventh when an access was in progress at the
       reset.
   * - ``rst_apb_n``
     - The APB slave and its side of the handshake reset. The slave ignores
       ``apb_psel`` and drives ``apb_pready`` and ``apb_pslverr`` at 0 from
       the first ``pclk`` edge, and ``apb_prdata`` from the second.
     - Traffic, injection, registers (``INJECT`` too) and the log are
       unchanged. An access in progress takes full effect or none.
     - The slave samples ``apb_psel`` from the third ``pclk`` edge after the
       pin rises. The first access may wait until an abandoned one has
       finished in the core.
   * - ``rst_ts_n``
     - The counter is 0 and ``ts_sync`` is ignored. Registers, ``INJECT``
       among them, are unchanged.
     - ``ts_valid`` falls within three ``clk_ts`` cycles, and records then
       have their timestamp valid bit at 0.
     - The counter runs from the third ``clk_ts`` edge after the pin rises,
       and ``ts_valid`` returns within two ``clk_ts`` cycles after that.

No port accepts a transfer while the logic behind it is in reset. The PHY
ports take nothing in a core reset, the APB port refuses every access in a
core reset and ignores ``apb_psel`` in its own, and ``ts_sync`` is ignored in a
timestamp reset. In scan shift every reset pin is held inactive.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. An APB access and a command meet when the command's first cycle is
at the host input pins between 16 core cycles before the ``pclk`` edge at which
the slave first samples ``apb_psel`` at 1 for the access and the ``pclk`` edge
that completes it. A burst, or a stale drop, meets an access when its phase at
the DIMM input pins lies in the same window. Outside that window they take
effect in the order of time. Within it the order is free unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Resource
     - Requests
     - Outcome
   * - Overlay set
     - Two commands of one subchannel
     - As if each command's lookup, merge and write-back were done before the
       next command's lookup.
   * - Overlay set and way
     - Single clear and a command
     - A command looked up before the clear is forced with the old slots and
       keeps only its own new targets (and its tag), from slot 0. A command
       looked up after it sees the cleared way.
   * - Overlay
     - Clear of all sets and commands
     - Each set clears when the walk reaches it. A command can be ordered
       before or after the clear of its set, with the outcome of the row
       above. Software sees completion only after the walk has ended.
   * - Cell table and overlay
     - Clear walk after reset and commands
     - Lookups miss and stuck hits are refused until the walk ends.
   * - SRAM cycle
     - Lookup, write-back, clear, walk, APB table access
     - Lookups are never delayed. The others take cycles that lookups leave
       free, and an APB access waits with ``apb_pready`` at 0.
   * - Cell table entry
     - ``ENTRY`` write and a lookup
     - The lookup sees the whole old or the whole new entry.
   * - Range descriptor
     - Word write and a lookup
     - The lookup sees each word whole, old or new. A descriptor is
       consistent only if its enable is written last.
   * - ``INJECT``
     - Write and commands of both subchannels
     - Every command, on either subchannel, whose cycle 2 of the lookup path
       comes before the ``clk_core`` edge that stores the write sees the old
       value, and every later one the new value. That edge falls between the
       ``pclk`` edge that first samples ``apb_psel`` for the access and the
       ``pclk`` edge that completes it.
   * - ``INJECT``
     - Write and reads in flight
     - A read looked up while armed has its targets applied and its record
       written, even when its burst returns after the write has cleared the
       bit. A read that was not looked up passes unchanged, even when its burst
       returns after the bit is set again.
   * - ``INJECT`` and overlay
     - Write that clears a bit and a stuck hit in flight
     - A command looked up while armed completes its merge and write-back, and
       later reads that are looked up after re-arming are forced with the
       result. A command that was not looked up merges nothing.
   * - ``INJECT``
     - Write and ``OVERLAY_CLEAR`` or the clear walk
     - No interaction. Clears work whatever ``INJECT`` holds.
   * - ``READ_LATENCY``
     - Write and reads in flight
     - Entries in the queue are matched against the new value. Those whose
       window has passed under it are dropped together.
   * - Counters
     - Write that clears and an increment
     - The increment is kept or lost.
   * - Log banks
     - Records of both subchannels whose commands' last CA phases are in the
       host input registers in one core cycle
     - Both are stored, sc0 in the lower entry. With one entry left, sc0's is
       stored and sc1's dropped.
   * - Log entry
     - ``LOG_POP`` and a record at a full log
     - The record is stored or dropped.
   * - Log entry
     - ``LOG_DATA`` read and a record
     - No interaction. ``LOG_DATA`` changes only at a pop, or when a record
       arrives at an empty log.
   * - APB
     - Access and ``rst_core_n``
     - As in `Resets`_. An access that the core side answered before the
       reset completes with that answer, and every other access in progress
       is refused with no effect.
   * - APB
     - Access and ``rst_apb_n``
     - The access takes full effect or none, and is never reported as done to
       a later access.
   * - APB
     - Access and ``rst_ts_n``
     - No interaction. ``STATUS`` shows ``ts_valid``.
   * - Timestamp
     - ``ts_sync`` or ``rst_ts_n`` and records
     - A record carries the old or the new count, never a mixture of the two.


Scan ports
==========

``scan_en`` is 0 in functional mode. In scan shift it is 1, one 100 MHz test
clock drives all four clock pins, and every reset pin is held inactive. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. Their order is set when the
chains are stitched after placement.
