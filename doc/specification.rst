=======================
Potto-MFI specification
=======================

Potto-MFI is the digital core of a DDR5 fault-injection interposer. It sits
between the memory controller's PHY and one RDIMM's PHY, passes commands and
write data through, and corrupts read data on their way to the host according
to descriptors that software loads over APB3. It is one flat level,
``potto_mfi``, in ASAP7, with 18 SRAMs and about 90,000 placed cells. One
layout serves two speed grades, with the core at 1.5 GHz for DDR5-6000 and at
1.6 GHz for DDR5-6400. Its ports, registers and behaviour are specified in
the Potto-MFI interface. The structure, clocking and physical plan follow here.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Target
   * - Clocks, functional mode
     - ``clk_core`` and ``clk_phy`` 666.7 ps (DDR5-6000) or 625.0 ps
       (DDR5-6400), ``pclk`` 10 ns, ``clk_ts`` 6.4 ns.
   * - Clock, shift mode
     - One 100 MHz test clock on all four clock pins.
   * - Setup
     - At SS (0.63 V, 100 C) with 5% OCV derates, in both modes. Uncertainty
       20 ps.
   * - Hold
     - At SS, TT and FF, in both modes. Uncertainty 8 ps.
   * - PHY ports
     - Input and output delay 300 ps on the host side and 270 ps on the DIMM
       side, on ``clk_phy``, counted from the mean clock arrival at the port
       registers.
   * - APB and timestamp ports
     - 5 ns on ``pclk``, 3.2 ns on ``clk_ts``.
   * - Insertion delay
     - ``clk_core`` and ``clk_phy`` at most 380 ps from the pin.
   * - Skew
     - 60 ps within ``clk_core`` and within ``clk_phy``.
   * - Offset at crossing flops
     - ``clk_core`` to ``clk_phy`` within 60 ps of T/4.
   * - Hold cells
     - Hold buffers and delay cells under 7% of the cell area.
   * - SLVT
     - At most 28% of the cells.
   * - Outline
     - Utilization 62%, aspect ratio 1.0 to 1.25.
   * - Pins
     - Host side on the north edge, DIMM side on the east edge, APB,
       timestamp and clocks on the south edge by the south-west corner.
   * - Routing
     - Signals on M1 to M7.
   * - IR drop
     - 3% per rail, with each SRAM counted at 4 mW.
   * - Function
     - Throughput and latencies as in the Potto-MFI interface, section
       Clocks, phases and latencies.

The figures in this document are estimates unless they are marked as
derived from the library or the macros' views. Measured results are kept with
the runs.


Units
=====

Each subchannel is one instance of ``subchannel``. The shared units serve both.
Every unit is one module in a file of its own name.

.. list-table::
   :header-rows: 1
   :widths: 17 12 49 22

   * - Unit
     - Clock
     - Job
     - Storage
   * - ``potto_mfi``
     - all
     - Top level. Two subchannels, the shared units and the reset
       synchronizers.
     -
   * - ``subchannel``
     - core, phy
     - One subchannel and its registers and counters.
     -
   * - ``host_port``, ``dimm_port``
     - clk_phy
     - Port registers at the pins, one set per edge and subchannel.
     - flops
   * - ``cmd_pipe``
     - clk_core
     - Stages C1 and C2 of commands and write data.
     - flops
   * - ``cmd_tracker``
     - clk_core
     - Command decoding, rank selection, bank state, burst addresses,
       protocol errors, phase stamps.
     - flops, 64 x 19
   * - ``range_match``
     - clk_core
     - ``RANGE_DESCRIPTORS`` descriptors, compared on every lookup, lowest
       index wins. Result three cycles after the request.
     - flops, one clock gate per descriptor
   * - ``cell_table``
     - clk_core
     - Four hashed ways, exact address match.
     - 4 x ``sram_256x64``
   * - ``sticky_overlay``
     - clk_core
     - Tags and slots, allocation and merge, forwarding of write-backs in
       flight, software clears and the clear walk.
     - 2 x ``sram_256x34``, 2 x ``sram_256x128``
   * - ``fault_queue``
     - clk_core
     - One entry per RD, RDA and MRR, in command order, 12 deep. Entries
       whose window has passed leave together.
     - flops
   * - ``read_rewrite``
     - clk_core
     - Stages R1 to R4. Burst framing, matching by time, burst order, flip and
       force.
     - flops
   * - ``event_log``
     - clk_core
     - 512 records, two banks, drained over APB.
     - 2 x ``sram_256x128``
   * - ``apb_slave``
     - pclk
     - APB3 slave and its side of the handshake.
     - flops
   * - ``apb_bridge``
     - clk_core
     - Core side of the handshake, global registers, register bus.
     - flops
   * - ``timestamp``
     - clk_ts, clk_core
     - 48-bit counter, Gray register, synchronizers, agreement check.
     - flops
   * - ``sram_256x64``, ``sram_256x34``, ``sram_256x128``
     - clk_core
     - Wrappers of the macros ``fakeram_256x64``, ``fakeram7_256x34`` and
       ``fakeram_256x128``, with a read-data register.
     - macro
   * - ``clock_gate``
     - any
     - Integrated clock gate, test enable tied to ``scan_en``.
     -
   * - ``sync_2ff``, ``reset_sync``
     - any
     - Two-flop synchronizer. Reset synchronizer with asynchronous assert and
       two-flop release.
     -

Internal interfaces
-------------------

The SRAM wrappers have the ports ``clk``, ``ce``, ``we``, ``addr[7:0]``,
``wdata`` and ``rdata``. A read presented in cycle t (``ce`` 1, ``we`` 0) is
sampled by the macro at the end of cycle t. The macro's output goes straight
into the wrapper's register, which holds the data from cycle t + 2 until the
next read. A write is presented with ``ce`` and ``we`` at 1. ``clock_gate`` has
``clk``, ``enable``, ``scan_en`` and ``gated_clk``. ``sync_2ff`` has ``clk``,
``d`` and ``q`` and no reset. ``reset_sync`` has ``clk``, ``arst_n`` and
``rst_n``.

The register bus runs on ``clk_core`` from ``apb_bridge`` to four targets
(the bridge's own global registers, ``event_log``, and the two subchannels),
each with its own select. A request is a one-cycle ``reg_req`` with
``reg_write``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]``. The target answers
in any later cycle with a one-cycle ``reg_ack``, ``reg_rdata[31:0]`` and
``reg_err``. One access is outstanding at a time.

``cmd_tracker`` gives one pulse of ``cmd_valid`` two stages after C1 for each
decoded command that needs a lookup or a queue entry, with ``cmd_read``,
``cmd_write``, ``cmd_mrr``, ``cmd_lookup`` (0 for a pass-through entry),
``cmd_addr[30:0]``, ``cmd_order[1:0]`` (C3:C2) and ``cmd_phase[15:0]`` (the
stamp). ``protocol_error`` pulses once per errored command.


Data path and pipeline
======================

A core cycle carries two DFI phases per subchannel, that is two command slots
and four data beats. The cycle numbers below count core cycles from the port
register that takes the input.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Path
     - Cycle
     - Clock
     - Stage
   * - Commands and write data
     - 0
     - clk_phy
     - Host input register at the pins.
   * -
     - 1
     - clk_core
     - C1. Commands also enter the tracker.
   * -
     - 2
     - clk_core
     - C2, placed inboard near the DIMM edge.
   * -
     - 3
     - clk_phy
     - DIMM output register at the pins.
   * - Read data
     - 0
     - clk_phy
     - DIMM input register at the pins.
   * -
     - 1
     - clk_core
     - R1. Data and valid bits registered. Burst start found and compared
       with the head entry.
   * -
     - 2
     - clk_core
     - R2. Head or next entry chosen per phase. Targets decoded to bit masks
       of the cycle's four beats through the burst order.
   * -
     - 3
     - clk_core
     - R3. Flip masks combined by OR, force masks by precedence.
   * -
     - 4
     - clk_core
     - R4. Flip and force applied, placed inboard near the host edge.
   * -
     - 5
     - clk_phy
     - Host output register at the pins.
   * - Lookup
     - 1
     - clk_core
     - C1. For a command starting in phase 1, cycle 1 counts from its
       second cycle.
   * -
     - 2, 3
     - clk_core
     - Tracker. Decode and bank read, then burst address, hashes and checks.
   * -
     - 4 to 9
     - clk_core
     - Range match (three stages) and the SRAM lookups in parallel. SRAM
       address registers in the channel, macro read, wrapper register,
       compare, hit selection, entry assembly.
   * -
     - 10
     - clk_core
     - Entry at the fault-queue output. Overlay write-back in the next free
       SRAM cycle.

The minimum read latency rests on this lookup budget of ten cycles (see the
Potto-MFI interface, section Fault queue and read matching).
Every RD, RDA, WR and WRA that is looked up reads all six lookup SRAMs of its
subchannel in one cycle, and a stuck hit adds one write-back cycle. Column
commands are at least four cycles apart, so the SRAMs of a subchannel are busy
at most two cycles in four. The walks, clears and APB accesses use the rest.

Each stage is meant to hold about 12 to 15 gate levels at SS. The range
compare of 56 descriptors is split over three stages (compare, priority, target
select), and the read-to-write-back loop of the overlay is covered by
forwarding rather than by a stall.


Clocking
========

The periods and windows in this section are those of the DDR5-6000 grade. The
DDR5-6400 grade changes only the period of ``clk_core`` and ``clk_phy``, and
its figures are given in `Speed grades`_.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Period
     - Waveform
     - Loads
   * - ``clk_core``
     - 666.7 ps
     - 0, 333.3
     - Every core flop and the 18 SRAMs.
   * - ``clk_phy``
     - 666.7 ps
     - 166.7, 500.0
     - The port registers only, 1,424 flops.
   * - ``pclk``
     - 10 ns
     - asynchronous
     - ``apb_slave``.
   * - ``clk_ts``
     - 6.4 ns
     - asynchronous
     - The counter and Gray register of ``timestamp``.

``clk_phy`` comes from the same PLL as ``clk_core``, a quarter period (T/4)
later, so that the port registers work in the PHY's own timing. This gives the
two directions through the port registers different windows, as set out in the
reference article on multicycle constraints between phase-shifted clocks.

* Port to core. Data launched by a port register at T/4 is captured by C1 or
  R1 at the next ``clk_core`` edge at T, which is 0.75T (500 ps) later. This is
  the default relation and needs no exception. Its hold check is against the
  ``clk_core`` edge at 0, before the launch, so it holds by itself.
* Core to port. Data launched by C2 or R4 at 0 would by default be captured at
  the ``clk_phy`` edge at T/4, which leaves 167 ps for a path that crosses from
  inboard to the pins, and a simulation without delays would take the new word
  at that edge. Each of the 712 core-to-port bits therefore passes a latch
  (``phase_latch``, DLLx1) that is transparent while ``clk_core`` is low, beside
  its port register. The word passes the latch at the falling edge, T/2, and is
  captured at 5T/4, 1.25T (833 ps) after launch, while the closed latch holds
  the previous word for the edge at T/4. The default relations time both steps
  (C2 or R4 to the latch within the period, and 0.75T from the latch opening to
  the port register), so no multicycle exception is needed, and RTL and netlist
  simulations show the same 3 and 5 cycles as the silicon. The falling edge of
  ``clk_core`` therefore times the port latches. With 50% duty the
  latch-to-register setup had 150.1 ps and the hold at the T/4 edge
  171.2 ps in run r006 (SS and FF), so the block tolerates a falling edge
  about 150 ps early or late, a duty cycle of about 28% to 72%.

``pclk`` and ``clk_ts`` are asynchronous. A control bit crosses through
``sync_2ff``, and a data word crosses held stable under the request and
acknowledge that guard it. Every crossing is bounded by a maximum delay with
clock latency ignored, with hold not checked, and with no clock groups. The
bound is one period of the destination clock, except for the Gray timestamp
bits and their running flag into ``clk_core``, and the APB handshake's control
bits into ``pclk``. These are bounded to half a core period (0.333 ns at 1.5
GHz, 0.3125 ns at 1.6 GHz). The Gray bits' arrivals then spread over less than
one core cycle after tree skew, so two agreeing samples are never a mixture of
two counts. The APB bits' reason follows.

Beside the APB request and acknowledge runs a reset notice. The bridge's
``core_epoch`` flop has no core reset, and while the bridge's side of the
notice is in reset it takes the opposite of the slave's echo. A core reset
therefore toggles it unless an earlier toggle is still on its way, and a long
reset toggles it again each time the echo returns. The slave echoes a toggle
one edge after it sees it, and at that edge refuses the access that it has
passed to the bridge, unless the acknowledge has come, and an access that it
would pass then. An access that waits at that edge for the previous
acknowledge to fall is passed an edge later and is served after the reset. The
bridge takes requests again only after it has seen the echo and
then the request low. The synchronized core-alive level alone misses a core
reset shorter than a ``pclk`` cycle, so a refused access could take effect, or
an access made in the pulse be served.

The answer must reach the slave ahead of the notice, or the slave could refuse
a write that has landed. The acknowledge has no reset and falls only with the
request, and an answer that is registered up to the reset's first edge still
raises it. The notice, and the fall of ``core_alive``, take the core reset two
``clk_core`` edges late through two plain flops, while the bridge stops
accepting at the reset's first edge. The acknowledge, the core-alive flag and
the notice reach their ``pclk`` synchronizers within half a core period, like
the Gray bits, so the answer's lead of at least a core cycle survives the
crossing. A descriptor write is answered by ``desc_write``, the flop that
enables it, so a reset that reaches different flops at different edges cannot
take the write without the answer or the answer without the write. Its target
lands two cycles after its enable, through two steps that have no reset, so a
control write answered at a core reset keeps its target.

An APB reset clears the echo in ``pclk`` and, through its own synchronizer in
``clk_core``, the epoch, so the two start from known values in a four-state
simulation. Until the echo first agrees with the epoch after an APB reset, a
difference between them can be that clear still crossing, and the slave then
only holds a new access for an edge.

In shift mode the test clock drives all four clock pins, ``scan_en`` is 1,
and the reset pins are held inactive. The clock gates pass the clock through
their test enable.


Resets
======

Each clock domain has its own ``reset_sync``. The core and phy synchronizers
both take ``rst_core_n``, the APB synchronizer ``rst_apb_n``, and the
timestamp synchronizer ``rst_ts_n``. A second synchronizer of ``rst_apb_n``
in ``clk_core`` clears the APB bridge's reset notice. A synchronizer asserts
its output at once
and releases it two edges of its clock after the pin rises. Its two flops keep
an asynchronous clear and stay off the scan chains. Every other flop resets
synchronously from its domain's synchronizer, so that it maps to the scan flop
(SDFH), which has no reset pin. Flops that carry only data have no reset, nor
have the APB bridge's reset notice and acknowledge and the two steps of a
descriptor's target write (see `Clocking`_).

After ``rst_core_n`` rises, the phy synchronizer releases at a ``clk_phy``
edge that comes T/4 after a ``clk_core`` edge. Whatever the release time, the
core domain is out of reset at the ``clk_core`` edge that follows the first
``clk_phy`` edge at which the port registers take data, so the first command
after a reset reaches C1 and the tracker intact. What each reset does at the
ports and registers is given in the Potto-MFI interface, section Resets.


Size estimate
=============

The flop count is estimated unit by unit at 56 descriptors.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unit
     - Flops per subchannel
     - Basis
   * - Port registers
     - 712
     - 194 command and write-data bits and 162 read-data bits, on each edge
   * - ``cmd_pipe``
     - 388
     - C1 and C2, 194 bits each
   * - Read stages R1 to R4
     - 650
     - 4 x 162
   * - ``cmd_tracker``
     - 1,400
     - 64 x 19 bank state, decode stages
   * - ``range_match``
     - 4,600
     - 56 x 79 descriptor bits, three compare stages
   * - ``cell_table``, ``sticky_overlay``
     - 1,600
     - 580 SRAM read registers, address and write registers in the channels,
       merge and forwarding
   * - ``fault_queue``
     - 2,850
     - 12 entries of about 234 bits
   * - ``read_rewrite``
     - 1,050
     - flip and force masks of one cycle (480 bits) in two stages, framing
   * - Counters and registers
     - 150
     - six 16-bit counters, read latency, staging target, phase counter
   * - Subchannel total
     - 13,400
     -
   * - Shared units
     - 1,300
     - APB, event log with its read registers, timestamp

Two subchannels and the shared units give about 28,000 flops. At 0.3645 um²
per SDFHx1 they take 10,200 um². About 52,000 other cells at 0.09 to
0.10 um² add 4,700 to 5,200 um², so the cell area after scan insertion is
14,900 to 15,400 um², about 15,150 um² at the middle. The SRAMs take
15,545 um² (8 x 702.2, 4 x 375.1 and 6 x 1,404.5, from their views). At 62%
utilization the core needs (15,150 + 15,545) / 0.62 = 49,500 um².

The first outline is 221 x 221 um (48,841 um²), which gives 62% at a cell
area of 14,700 um². At the middle of the estimate the height becomes 224 um
(aspect ratio 1.01). The outline is refined from the first synthesis, keeping
the width of 221 um and setting the height for 62%. The aspect ratio limit of
1.25 allows a height of up to 276 um.

Outline at RTL freeze
---------------------

The outline is derived again from the frozen RTL's measured areas, in run
r011 after scan stitching: standard cells and taps 14,534 um², SRAMs
15,545 um², together 30,079 um². At 62% utilization the core needs
30,079 / 0.62 = 48,515 um², and a square core of that area is 220.3 um on a
side. A square is the lower end of the allowed aspect ratio of 1.0 to 1.25: it
keeps both PHY edges at their full length and the clock's reach from the
south-west corner to the far edges short, and the SRAM columns and the south
row fit it with their channels. The core is 220.0 um wide and 220.05 um high
(815 rows of 0.27 um) and holds the design at 62.1% of its 48,410 um². One
more row would give 62.0%; the difference is less than a row, so the outline
that the earlier runs used stands, and the macros and pins keep their drawn
places. The project's floorplan check holds every placed run to 59 to 65%.
The outline is fixed at these figures from RTL freeze on.

About 80,000 cells are synthesized, within the capacity of the sign-off flow
for one level. The clock tree adds about 1,500 cells and the hold cells about
9,500 (see `Timing and hold budget`_), so about 91,000 cells are placed. Each
range descriptor costs 79 flops and its compare logic in each subchannel, so
``RANGE_DESCRIPTORS`` moves the size most. At 16 descriptors the estimate
falls by 6,320 flops (2,300 um²) and their compare logic.


Floorplan
=========

Outline and regions
-------------------

The core is 220.0 x 220.05 um (`Outline at RTL freeze`_), with the clock pins
and the PLL at the south-west corner. Coordinates are in um from the core's
lower left corner. The pins of release 1.1 are kept, and they fix the
topology. Subchannel 0 has the east half of the north edge (x 151 to 219) and
the north half of the east edge (y 118 to 221), so its logic fills the
north-east corner. Subchannel 1 has the west half of the north edge (x 83 to
151) and the south half of the east edge (y 16 to 118), so its logic forms an
L round subchannel 0, from its host pins down the west side of sc0 and along
its south side to its DIMM pins.

Each subchannel's units are placed in data-flow order, from its host pins to
its DIMM pins and back:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Fed by
     - SRAMs read
   * - ``host_port``
     - host pins (north)
     -
   * - ``cmd_pipe`` (C1, C2)
     - ``host_port``
     -
   * - ``cmd_tracker``
     - C1
     -
   * - ``range_match``
     - tracker (access address)
     -
   * - ``cell_table``
     - tracker (burst address)
     - cell ways 0 to 3
   * - ``sticky_overlay``
     - tracker (burst address)
     - tag ways 0 and 1, slot ways 0 and 1
   * - ``fault_queue``
     - range match, cell table, overlay
     -
   * - ``read_rewrite`` (R1 to R4)
     - queue, ``dimm_port`` read data
     -
   * - ``dimm_port``
     - C2, DIMM pins (east)
     -
   * - ``host_port`` read data
     - R4
     -

The shared units are fed by both subchannels: ``event_log`` takes the
records of both queues and writes the log banks, and ``apb_bridge`` writes
every descriptor table and register over the register bus. Both stand with
``apb_slave``, ``timestamp`` and the reset synchronizers by the south-west
pins.

::

   y=220 +-----+-----+-----+------+----------------+---------------------+
         |     |     |     | sc1  | sc1 host band  |  sc0 host band      |
   y=206 | W1  | W2  | W3  | west +--+-------------+                     |
         | log | sc1 | sc1 | arm  |s0|                                   |
         |banks|cell |slot |      |  |        sc0 logic                  |
         |     |ways |ways |      |ta|                                   |
         |     |     |     |      |gs|                                   |
   y=120 |     |     |     |      +--+------+-------+-------+------+-----+
         |     |     |     |      | sc0 slot ways   | sc0 cell ways| sc1 |
   y=47  +-----+-----+-----+      | 0 | ch | 1      | 0,1 | ch |2,3| DIMM|
   y=42  | SW block     |tag|ch|tag|ch+-----+-------+-------+------+ band|
   y=36  | clocks, APB, | 0 |  | 1 |  |                                   |
   y=0   | timestamp,log|   |  |   |  |     sc1 south arm                 |
         +--------------+---+--+---+--+-----------------------------------+
         x=0   17  27  43 53 70 72 81 91 100 108 110 137 154  180  197 204 220

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Region
     - Boxes (x, y)
     - Contents
   * - shared
     - 12 to 72, 0 to 45; 0 to 12, 12 to 45; the W1 channel, 16.72 to 26.74,
       47 to 215
     - ``apb_slave``, ``apb_bridge``, ``timestamp``, ``event_log`` and the
       log banks' interface registers. The reset synchronizers keep their own
       12 um box at the corner.
   * - sc1
     - 72 to 220, 0 to 34; 72 to 108, 34 to 220; 108 to 151, 206 to 220;
       204 to 220, 34 to 118; the W2 channel, 43.46 to 53.47, 47 to 215
     - All of ``u_sc1``: the host band under its host pins, the west arm,
       the south arm, and the DIMM band beside its DIMM pins.
   * - sc0
     - 108 to 204, 34 to 118; 108 to 220, 118 to 206; 151 to 220, 206 to 220
     - All of ``u_sc0`` and its eight SRAMs.

Each region's size comes from the cell area of its units as placed. The free
area is the rows inside the region's boxes, which the SRAMs and their halos
have cut (run r031, placed database):

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 14

   * - Region
     - Boxes (um²)
     - Rows (um²)
     - Cells (um²)
     - Fill
   * - sc0
     - 18,886
     - 10,766
     - 6,625
     - 61.5%
   * - sc1
     - 15,358
     - 13,541
     - 7,077
     - 52.3%
   * - shared
     - 4,780
     - 3,998
     - 660
     - 16.5%

sc0 is the densest region because its eight SRAMs stand inside it. sc1 has
more room, because its L carries the long command, write and read buses from
one half edge to the other. The shared region holds little logic, but its
box must reach the pins, the log banks' channel and the reset box.

A cell belongs to the region of its unit. Synthesis keeps unit names on
registers and clock gates alone, so every other cell takes the region that
most of its neighbours belong to, spreading out from the registers net by net
(``flow/regions.tcl``). Nets of more than 40 pins (clocks, resets, scan
enable, the register bus's wide fan-outs) take no part. The rule places every
cell but 73 small islands, which stay free.

The regions are fences for global placement. The layout tool offers no soft
guide, and its legalizer keeps every cell that is not a member out of a
region, so the buffers that repair, the clock trees and hold repair add later
could not stand beside their loads (run r027). The regions are
therefore released once global placement has ended, and from then on cells
move only by legalization and timing repair. Five kinds of nets may cross a
region boundary: the APB register bus from ``apb_bridge`` to the tables and
registers of both subchannels, the ``INJECT`` bit from ``apb_bridge`` to each
subchannel's lookup, the record path from each fault queue to ``event_log``,
the clock and reset trees, and the scan chains. Each
subchannel's port bands carry its bus across the other's side of a corner: sc1's
host band runs 43 um along the north edge above sc0, and its DIMM band 84 um
down the east edge beside sc0.

Macros
------

Every macro has its pins on its left edge, on M4. A mirrored macro (MY) has
them on its right edge. Each SRAM faces the unit that reads it, across a
channel of 10 um or more that holds its wrapper registers and interface
flops. Macros obstruct M1 to M4 only, so M5 to M7 cross them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Column or pair
     - Macros
     - x
     - Pins
   * - W1
     - log banks 0 and 1, 2 x ``fakeram_256x128`` stacked, y 47 to 215
     - 0 to 16.72
     - east, into the shared channel
   * - W2
     - sc1 cell ways 0 to 3, 4 x ``fakeram_256x64`` stacked
     - 26.74 to 43.46
     - east, into sc1's channel
   * - W3
     - sc1 slot ways 0 and 1, 2 x ``fakeram_256x128`` stacked
     - 53.47 to 70.19
     - east, into sc1's west arm
   * - sc1 tags
     - sc1 tag ways 0 and 1, 2 x ``fakeram7_256x34`` side by side, y 0 to 42
     - 72.00 to 99.89
     - east, each across a channel of 10 um or more
   * - sc0 slots
     - sc0 slot ways 0 and 1, y 36 to 120
     - 110.02 to 153.47
     - face to face across 126.74 to 136.75
   * - sc0 cells
     - sc0 cell ways 0 and 1 stacked, ways 2 and 3 stacked, y 36 to 120
     - 153.60 to 197.06
     - face to face across 170.32 to 180.34
   * - sc0 tags
     - sc0 tag ways 0 and 1, stacked on slot way 0, y 120 to 204
     - 110.02 to 118.95
     - east, into sc0's logic

The log banks face their channel, which opens south into the SW block where
the log control stands. sc1's cell and slot ways face its west arm, and its
tag ways stand side by side at the corner of its L, below W3 so that W3's pins
face open rows. The tag ways' place moves the whole layout: stacked beside W3
or facing each other, they let the placer crowd W3's pin face, and global
routing overflowed on 7 to 9% of the die against 3.4% here (runs r028 and
r030). sc0's SRAMs form a row along the south side of its region, and
its tag ways a column on its west side, so sc0's lookup and overlay stand
between its SRAMs and its port bands. The channels of the face-to-face pairs
open into their subchannel's logic and are capped at 50% cell density. W1 and
W2 face the next column's back across 10 um, and the routes out of those
channels cross the next column on M6, the horizontal layer above the macros'
M4. Every channel row starts and ends with a tap cell. Each macro has a halo
of 2 um.

Pins
----

The pins are those of release 1.1, and the block's abstract keeps its size
and every pin's layer and place (``make abstract_check``). Stretches are in
core coordinates.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 38

   * - Edge
     - Pins
     - Stretch
     - Pitch
   * - North, host side
     - 712
     - x 82.9 to 219.4, sc1 west of x 151.0
     - 0.192 um, four M5 tracks
   * - East, DIMM side
     - 712
     - y 16.0 to 220.7, sc1 south of y 118.3
     - 0.288 um, six M4 tracks
   * - South, clocks and resets
     - 7
     - x 1.5 to 7.3
     - 0.96 um on M5
   * - South, timestamp and APB
     - 86
     - x 9.5 to 42.2
     - 0.384 um on M5
   * - South, scan
     - 33
     - x 193.1 to 205.4
     - 0.384 um on M5

On each PHY edge, subchannel 0 takes the half nearer the north-east corner and
subchannel 1 the other half, 356 pins each. From the corner outwards, each
half holds the command group (``cs_n``, ``ca``, ``wrdata_en`` and
``rddata_valid``, low bits first) and then devices 0 to 9. A device group holds
beats 0 to 3 of that device, each beat with its four write-data bits followed
by its four read-data bits. A device's write and read bits stay together, so
that each device's paths stay short and parallel. On the south edge, from the
corner eastwards, come ``clk_core``, ``clk_phy``, ``pclk``, ``clk_ts``, the
three resets, ``ts_sync``, the APB pins, ``scan_en``, ``scan_in`` and
``scan_out``. The full order is listed in the Potto-MFI integration notes,
section Pins.

Spare cells
-----------

Spare cells are placed after the scan chains are stitched, so that a fix after
release can be made in the metal layers alone. They come in groups of twelve
cells (1.33 um²), each the gates that such fixes usually need:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - INVx2, BUFx2
     - 2, 1
     - Inversion, a buffer or a delay on a repaired net
   * - NAND2x1, NOR2x1
     - 2, 2
     - Gating and decoding terms
   * - AOI22x1, OAI22x1
     - 1, 1
     - A two-way select or a wider term
   * - XOR2x2
     - 1
     - A compare or parity bit
   * - DFFHQNx1
     - 1
     - A pipeline or state bit
   * - TIELOx1
     - 1
     - Ties every input of the group low

Every input of a group is tied to its own tie cell and every output is left
open, so a spare switches nothing. The gates may not be touched by timing
repair. The flop is clocked by the tree that the registers around it use
(``clk_phy`` in the port bands, ``clk_core`` elsewhere), since a metal-only
change cannot reach a clock net, and it is left free for the tree builder. The
flops are plain DFFHQNx1 and are on no scan chain.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 12

   * - Region
     - Registers that place the groups
     - Groups
     - Cells
   * - North port band
     - ``u_sc0.u_host``, ``u_sc1.u_host``
     - 6
     - 72
   * - East port band
     - ``u_sc0.u_dimm``, ``u_sc1.u_dimm``
     - 6
     - 72
   * - sc0
     - the rest of ``u_sc0``
     - 20
     - 240
   * - sc1
     - the rest of ``u_sc1``
     - 20
     - 240
   * - SW block
     - ``u_log``, ``u_timestamp``, ``u_bridge``, ``u_apb``
     - 4
     - 48

The groups of a region stand at the middles of equal shares of its registers
taken in Hilbert order, so they follow the region's logic and lie as far apart
as its shape allows. The 672 cells take 74.3 um², 0.48% of the cell area
(run r015). The final check counts them, and fails if one is missing, is not
placed, has an input that is not tied low or drives a load. A change uses a
spare by cutting the tie net at the spare's inputs and wiring its pins to the
nets of the fix, on M2 and above, with the cell layers unchanged.

Power grid
----------

The grid is sized for the load that the IR limit names, each SRAM at 4 mW, and
for the standard cells at 120 mW. In run r004 the timer gave the placed cells
91 mW at the typical corner with an input activity of 0.1 and ideal clocks.
The 120 mW, computed with an activity of 0.2, stands in for the clock tree that
the placed database does not yet have. With the SRAMs at their Liberty power
(4.2 mW each) this is 196 mW, or 280 mA per rail at 0.7 V. That is 4 W/mm² on
average and 11 W/mm² over the tag ways of release 1.0's south row. The sign-off command
counts each SRAM at its Liberty clock energy (2.69 pJ a cycle, 4.0 mW at
1.5 GHz) plus the 4 mW of the limits, 8.2 mW in all, which raises the load to
268 mW. Both loads rest on default activity and on the macros'
typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Direction
     - Straps
   * - M1, M2
     - rails
     - 0.018 um, along the cell rows.
   * - M5
     - vertical
     - 0.216 um, one pair every 2.7 um, set off so that one strap lies on the
       first site of the rows east of the west SRAM columns. Over each SRAM,
       0.216 um straps, one pair every 2.16 um, land on its M4 supply stripes.
   * - M6
     - horizontal
     - 0.288 um, one pair every 2.7 um.
   * - M7
     - vertical
     - 0.544 um, under each M9 strap.
   * - M8, M9
     - mesh
     - 1.7 um, one pair every 5.556 um (a ninth of the bump pitch).

The feed points are bumps on a 50 um lattice centred on the core, VDD and VSS
alternating, 13 for VDD and 12 for VSS. Each is a pad of 16 um over the M9
straps. The mesh is laid from the same lattice, with each bump centre midway
between a VDD and a VSS strap, so that every pad covers three straps of its
own net in each direction. ``signoff/power_sources.toml`` lists a feed point at
each of these nine crossings under every pad. It is generated from the grid's
DEF by ``scripts/bumps.tcl`` and must be generated again after any change of
the grid or the outline.

Most of the drop is the spread from the pads through M8 and M9, because the
bumps of one rail stand 71 um apart. A strap over 1 um wide needs 1 um of space
and neither layer takes more than 2 um, so at most about two thirds of either
layer can carry supply. At 1.7 um in a pair pitch of 5.556 um each layer gives
one net 0.4 × 5.556 / 1.7 = 1.3 ohm per square, with the 0.4 ohm per square
that sign-off takes for M8 and M9. The M7 straps add a third to the upright
conductance of M9 and join M6 through 28 V6 cuts at each crossing. Below the
mesh the V5 cuts were the weakest link. A 0.216 um M5 strap takes four V5 bars
where a 0.12 um strap takes two, and halving the M5 and M6 pitch to 2.7 um
halves the current of each via. The row ends beside the west SRAM columns hold
the SRAM interface registers and their buffers, the densest logic of the core,
so an M5 strap is placed on them. The grid takes about a fifth of the tracks
of M5, M6 and M7.

IR drop
~~~~~~~

The block's own grid is designed for a drop of at most 2% per rail from its
feed points to the cell rails, which leaves 1% of the 3% limit to the levels
above it (see the Potto-MFI integration notes, section Power). Run r004 solved
the static drop of the placed database with the flow's grid analysis, at the
typical corner and 0.7 V. It took the sign-off's resistance for every layer
and cut and the feed points of ``signoff/power_sources.toml``, each a source as
wide as its strap.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Load
     - Power
     - VDD, worst
     - VSS, worst
   * - SRAMs at 4.2 mW, cells at 120 mW
     - 196 mW
     - 10.0 mV (1.43%)
     - 7.9 mV (1.12%)
   * - SRAMs at 8.2 mW, cells at 120 mW
     - 268 mW
     - 12.3 mV (1.75%)
     - 10.8 mV (1.54%)
   * - SRAMs at 8.2 mW, cells at 91 mW
     - 238 mW
     - 11.2 mV (1.60%)
     - 10.5 mV (1.50%)
   * - As the second, with M8 and M9 ideal
     - 268 mW
     - 4.3 mV (0.61%)
     - 3.9 mV (0.56%)

These figures are of release 1.0's floorplan. Its worst VDD drop was at the
row ends east of the west SRAM columns, beside a VSS bump, and its worst VSS
drop at the tag ways of subchannel 1. With the sign-off's count of the SRAMs
the block stayed 0.25% under its 2%. The last row shows the share of the grid
below M8, so about two thirds of the drop is in the mesh. The grid is laid by
query, so it follows the moved SRAMs with the same straps over each, and the
sign-off command's IR check computes the drop of each release on its routed
database with the workload's activity: 1.18% on VDD and 1.00% on VSS for
release 1.2 (run r036), against 1.11% and 1.07% for release 1.0 (run r019).


Clock tree
==========

The clock pins are at the south-west corner and the farthest port registers are
442 um away (Manhattan). A tree of RVT buffers with the default routing
estimate reaches about 450 ps at SS, over the limit of 380 ps. The trees of
``clk_core`` and ``clk_phy`` therefore use SLVT buffers and clock gates (about
1,500 cells, under 2% of the cells), a trunk on M6 and M7 from the corner to
the core centre, and a four-way tree from there. sc0's slot way 0 covers the
core centre, so the quadrant buffers stand at the nearest free sites, a few
microns away. A centre at the median of the registers instead lay at
(149, 132) and put the far end of the south-west quadrant 281 um away, which
raised the tree-stage insertion delay to 379 ps (run r027). Each clock gate drives its own
leaf clusters, of about 20 flops each. The two trees run side by side with the
same structure down to the last level, so that their insertion delays track.

The budget at SS is built stage by stage for the farthest load. Cell delays
are from the SS views (SLVT), with wires on M6 and M7 at about 11 ohm/um and
0.15 fF/um (see `Clock wire estimate`_), repeated every 75 um or less.

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - Stage
     - Reach
     - Cells
     - SS budget (ps)
   * - Pin to root buffer
     - 5 um
     - BUFx12f
     - 30
   * - Trunk to the core centre
     - 221 um, three segments
     - 3 x BUFx12f
     - 90
   * - Centre to quadrant
     - 110 um
     - BUFx12f
     - 40
   * - Quadrant to sub-quadrant
     - 55 um
     - BUFx12f
     - 32
   * - Two lower levels
     - 28 um and 14 um
     - BUFx8
     - 54
   * - Clock gate to leaf cluster
     - about 20 flops, 15 fF
     - ICGx4
     - 40
   * - Leaf wire
     - 10 um
     -
     - 5
   * - Margin for detours round the SRAMs and OCV
     -
     -
     - 39
   * - Total
     -
     -
     - 330

The budget of 330 ps leaves 50 ps to the limit. At FF the same tree is about
1.7 times faster, about 195 ps. Skew within each tree is held to 60 ps at
every corner. The ``clk_phy`` port registers are also balanced to within
30 ps of their mean arrival, because the port budgets count from that mean.

``clk_phy`` reaches the crossing flops about 20 ps before ``clk_core`` at SS.
A lead made of tree delay scales with the corner, to about 12 ps at FF. The
offset at a crossing pair is T/4 less the lead, plus the difference of the two
flops' own skews. With a lead of 20 ps and up to 40 ps of local skew the
offset stays within 60 ps of T/4 at every corner, where a lead of 40 ps would
not. The lead also helps hold on the core-to-port paths.

The SRAM clock pins are taken from the register tree, not from a separate
macro tree, and are tapped so that they arrive about 30 ps before their
interface flops. This gives the SRAM read path more time and the SRAM inputs
more hold margin. Each SRAM is tapped through a buffer of its own from the net
above its wrapper registers whose arrival, with the buffer, comes nearest that
lead. Nets within 60 um of the clock pin are tried first; where none of them
comes within 6 ps of the lead, every net that the registers share is tried,
and the nearer tap stays. ``pclk`` and ``clk_ts`` have small trees inside the
SW block. In shift mode the test clock drives all four trees, so each local
tree is delayed at its root to the mean ``clk_core`` latency of the registers
that it exchanges data with (``apb_bridge`` for ``pclk``, ``timestamp`` for
``clk_ts``). The local trees and their root delays are SLVT like the core
trees, so that the match made at SS holds at FF. With RVT root delays the
``clk_ts`` tree reached the Gray registers 70 ps before ``clk_core`` reached
their synchronizers at FF, and the shift-mode hold cells on the Gray bits
left 3 to 14 ps of their 333 ps bound (runs r027 to r029).

Clock wire estimate
-------------------

The tree is balanced before routing, on estimated wires. Up to run r016 the
tree stage priced every clock net at the layout tool's signal estimate of
32.3 ohm/um and 0.173 fF/um, because its placement estimate ignores a separate
setting for clock wires. Long clock wires then read about twice their routed
delay: the 117 um tap of the sc0 way 1 SRAM read 125.7 ps at the tree stage
and 65.1 ps extracted, with 236 ps of slew at the pin against 102 ps. Far
SRAMs were therefore tapped too high and arrived early (leads of 4 to 71 ps
at SS in r013). The tree stage now estimates wires from the kit's extraction
rules, the same rules that extract the routed design.

``scripts/clock_wire_rc.py`` fits the clock wires' resistance and capacitance
per layer to a routed database and its parasitics: each clock net's routed
length per layer from the DEF against its extracted total R and C, by least
squares with one term for each via. On the 1,774 clock nets of run r013 over
2 um long it gives:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Layer
     - Share of clock wire
     - ohm/um
     - fF/um
     - Signal estimate (ohm/um, fF/um)
   * - M2
     - 12.4%
     - 32.3
     - 0.196
     - 46.2, 0.185
   * - M3
     - 28.4%
     - 32.7
     - 0.131
     - 36.3, 0.154
   * - M4
     - 21.0%
     - 18.7
     - 0.142
     - 20.3, 0.189
   * - M5
     - 9.1%
     - 16.8
     - 0.150
     - 19.3, 0.172
   * - M6
     - 15.0%
     - 11.0
     - 0.148
     - 11.9, 0.176
   * - M7
     - 14.1%
     - 10.6
     - 0.149
     - 12.5, 0.147
   * - Mean by length
     - 59,078 um
     - 21.9
     - 0.148
     -

Each via adds about 16 ohm. The routed length of the SRAM taps is 1.005 times
the placement estimate, and that of the tree nets 1.43 times their half
perimeter and 0.96 times their spanning tree, so the length of the estimate
holds and only its price per micron was wrong. With the extraction rules, the
tree-stage arrival at five SRAM clock pins of r013 came within 3.5 ps of the
extracted one (216.3 against 217.5 ps at the sc0 way 1 SRAM, for example).

The tree stage and the extracted layout then agree:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS
     - r013, extracted
     - r018, tree stage
     - r018, extracted
   * - ``clk_core`` insertion, skew
     - 300.8, 28.1 ps
     - 313.5, 15.3 ps
     - 294.6, 17.8 ps
   * - ``clk_core`` quadrant means
     - not reported
     - 279.4 to 283.0 ps
     - 262.3 to 263.7 ps
   * - ``clk_core`` quadrant skews
     - not reported
     - 11.0 to 14.9 ps
     - 9.4 to 17.8 ps
   * - ``clk_phy`` insertion, skew
     - 265.3, 10.4 ps
     - 289.7, 9.1 ps
     - 270.2, 10.1 ps
   * - SRAM clock leads
     - 4.3 to 70.9 ps
     - 13.6 to 33.8 ps
     - 14.8 to 35.5 ps

The tree stage reads every latency about 19 ps high, alike for all loads, so
the balance holds. At SS every SRAM led its registers by 14.8 to 35.5 ps in
run r018, within 20 ps of the planned 30. The lead is tree delay and shrinks
at the faster corners, where the cells speed up and the long tap wires do not:
0.4 to 30.5 ps at TT and -8.5 to 28.0 ps at FF in r018. With release 1.2's
floorplan every SRAM stands beside its registers, the taps are shorter, and
the leads were 22.8 to 33.2 ps at SS and 6.3 to 21.3 ps at FF in run r031,
and are 18.0 to 31.7 ps at SS, 9.3 to 20.9 ps at TT and 3.7 to 18.0 ps at FF in the
denser placement of run r035. Setup and hold into and out of every SRAM are met at
all three corners in both modes.

The clock insertion script measures insertion delay, skew within each tree and
the offset at the crossing flops at every corner.


Timing and hold budget
======================

Potto-MFI is hardened as one flat level: synthesis, layout and sign-off read
the whole design at once, and no part is a hardened partition with a timing
view of its own. Every path is therefore timed flat with extracted parasitics,
and flat timing across a hierarchy of hardened blocks does not apply. The
hand-off views that the integration notes describe are for the chip's top
level, which times this block through them. The windows below are given at
1.5 GHz, and `Speed grades`_ gives them for both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Path
     - Window at SS
     - Note
   * - PHY input to port register
     - T - 300 = 367 ps (DIMM side 397 ps)
     - Register at the pin.
   * - Port register to PHY output
     - 367 ps (397 ps)
     - Output buffer at the pin.
   * - Port register to C1 or R1
     - 0.75T = 500 ps
     - Wire inboard, no logic.
   * - C2 or R4 to port latch, latch to port register
     - T/2 to the latch opening, then 0.75T = 500 ps from it, less any time
       borrowed: 1.25T in all
     - The closed latch holds the T/4 edge.
   * - Core stage to core stage
     - T = 667 ps
     - About 12 to 15 gate levels.
   * - SRAM clock to wrapper register
     - T - 240 ps, plus the 30 ps tap
     - 218 ps from the typical-only view, with 10% derate. No logic before
       the register. Estimate.
   * - Crossings with ``pclk`` and ``clk_ts``
     - One destination period
     - Gray bits 0.333 ns.

Core-to-port hold
-----------------

The 712 core-to-port bits (324 host-side outputs and 388 DIMM-side outputs)
are launched at a ``clk_core`` edge and checked for hold at the ``clk_phy``
edge T/4 later. The two trees have no common path worth counting, so the
derates apply to both in full. At FF a bit must not change at its port
register earlier than

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ps
   * - T/4
     - 166.7
   * - Hold uncertainty
     - 8
   * - Hold time of SDFHx1 at FF (library, 20 ps slews)
     - 8
   * - 5% of both trees at FF (2 x 195 ps)
     - 20
   * - Required arrival after the launching edge
     - 203
   * - Less the ``clk_phy`` lead at FF
     - -12

A flop-to-flop transfer would have to add about 150 ps to each path with three
or four hold cells a bit, 220 to 290 um² in all. The port latch opens only at
T/2, 333 ps after the launching edge, so the earliest change reaches the port
register more than 130 ps after the required arrival, with no hold cell. Each
latch takes 0.22 um² (DLLx1), 156 um² for the 712 bits, and the 400 um² that
the plan held for core-to-port hold cells is free. These figures are those of
1.5 GHz. At 1.6 GHz the latch opens 312.5 ps after the launching edge and the
``clk_phy`` edge comes at 156.25 ps (see `Speed grades`_).

Hold-cell area
--------------

The hold cells must stay under 7% of the cell area, about 1,060 um² at the
middle of the estimate. The hold cells (HB1xp67 to HB4xp67) must be allowed in
the flow's cell lists, which exclude them by default. Every cell of those
masters counts, whatever placed it, so the port buffers that repair has
resized to HB1xp67 count as well.

The budget is drawn by cause. The report of the final database
(``scripts/hold_report.tcl``, func and shift at FF) charges each cell to the
functional domain pair of its worst func path, and to the mode and endpoint
of the path through it with the least hold slack. Cells whose worst path ends
on an SI pin or a scan port, and cells that only the shift mode's single test
clock needs, go to the shift row. Cells whose func path ends on an SRAM pin go
to the SRAM row. Func paths from a PHY input pin to its port register, and
from ``clk_core`` to ``clk_phy``, have rows of their own. The final check fails
when a row or the total exceeds its budget.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Row
     - Need
     - Budget (um²)
   * - Core to port, ``clk_core`` to ``clk_phy``
     - Nearly none, because the port latches hold each word until the T/4
       edge has passed (design review C1).
     - 100
   * - ``clk_core`` to SRAM inputs
     - 50 ps SRAM hold (typical-only view, estimate), less the 30 ps early
       tap and the launching flop's 44 ps. Few of the 1,596 inputs need a
       cell.
     - 50
   * - Test clock in shift
     - SI hops that change clock-gate branch (about 260 cells after the
       stitch by gate), and the D and port paths that one test clock on all
       four trees times with no lead between ``clk_core`` and ``clk_phy``
       (about 1,650 cells).
     - 350
   * - PHY inputs to ``clk_phy``
     - Input delay minimum 0 at the mean arrival, port registers up to 30 ps
       after the mean: two or three small cells on most of the 712 inputs.
     - 150
   * - All others
     - Internal ``clk_core``, ``pclk`` and ``clk_ts`` paths.
     - 100
   * - Total
     -
     - 750

The first budget, of 950 um², was drawn for the plan's multicycle transfer,
with 400 um² for the core-to-port bits and 30 um² for the PHY inputs inside
the rest. With the port latches the core-to-port row needs almost nothing,
while a minimum input delay of 0 costs the PHY inputs about four times the
first guess, so both rows are drawn from what run r016 measured. The reports
of run r018 (release 1.0's floorplan) and run r035 (release 1.2's) give:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Row
     - r018 cells
     - r018 (um²)
     - r035 cells
     - r035 (um²)
     - Budget (um²)
   * - Core to port
     - 33
     - 1.94
     - 7
     - 0.41
     - 100
   * - SRAM inputs
     - 59
     - 3.50
     - 307
     - 19.23
     - 50
   * - Test clock in shift
     - 1,909
     - 122.22
     - 2,079
     - 132.88
     - 350
   * - of which SI pins and scan ports
     - 259
     - 15.31
     - 202
     - 11.97
     -
   * - PHY inputs
     - 1,708
     - 115.87
     - 1,853
     - 125.61
     - 150
   * - All others
     - 534
     - 31.26
     - 322
     - 18.98
     - 100
   * - Total
     - 4,243
     - 274.79
     - 4,568
     - 297.11
     - 750

The hold cells take 1.97% of the cell area in r035, against the limit of 7%.
Release 1.2 holds 22.32 um² more than release 1.0 and 1.1, in shift-mode hold
and at the SRAM inputs, whose trees reach farther round the moved SRAMs, so its
goal of no more hold cells than release 1.1 is not met and is
listed as open. The hand-off view ``potto_mfi_hold.rpt`` gives the area per
launch and capture domain pair, and per pair and cause.

SLVT is kept for the clock trees and for timing repair. Synthesis maps to RVT
and LVT first, and the limit of 28% leaves room for about 25,000 SLVT cells.
Once routed, the ECO stage puts the tree's last level, the buffers that drive
only register, latch and SRAM clock pins, in LVT, and returns LVT and SLVT
cells outside the clock network that keep enough setup slack at SS to RVT.
Both keep each cell's footprint, so placement and wires stand, and together
they took 1.0 mW off the workload power of release 1.2 (run r035), which kept
30 ps of slack at 1.5 GHz. The recovery now keeps 15 ps at 1.6 GHz (see
`Speed grades`_).


Speed grades
============

One layout is signed off at two speed grades. The PLL runs ``clk_core`` at a
quarter of the DDR5 data rate, 1.5 GHz for DDR5-6000 and 1.6 GHz for
DDR5-6400, and ``clk_phy`` a quarter period after it. Only the period of these
two clocks, and with it the phase of ``clk_phy``, differs between the grades.
The port budgets in picoseconds, ``pclk``, ``clk_ts`` and the test clock, the
uncertainties and derates, the limits on the clock trees, hold cells, SLVT,
IR drop and routing, the latencies in cycles, the throughput, the outline and
pins and the 27 range descriptors are the same at both. The functional
constraints set the period once per grade (``constraints/func.sdc`` and
``constraints/func_6400.sdc``) and share one body, in which the phase of
``clk_phy`` and the bounds on the core side follow the period.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - DDR5-6000
     - DDR5-6400
   * - ``clk_core`` and ``clk_phy``
     - 1.5 GHz
     - 1.6 GHz
   * - Period T
     - 666.7 ps
     - 625.0 ps
   * - ``clk_phy`` rising edge, T/4
     - 166.7 ps
     - 156.25 ps
   * - Offset window at crossing flops, T/4 with 60 ps either way
     - 106.7 to 226.7 ps
     - 96.25 to 216.25 ps
   * - Port to core, port register to C1 or R1, 0.75T
     - 500.0 ps
     - 468.75 ps
   * - Core to port, C2 or R4 to port register, 1.25T
     - 833.3 ps
     - 781.25 ps
   * - Core stage, T
     - 12 to 15 gate levels
     - 11 to 14 gate levels
   * - Command and write-data latency, 3 cycles
     - 2.000 ns
     - 1.875 ns
   * - Read latency, PHY to PHY, 5 cycles
     - 3.333 ns
     - 3.125 ns
   * - ``pclk`` to ``clk_core`` and ``rst_core_n``, bound T
     - 666.7 ps
     - 625.0 ps
   * - Gray timestamp bits and running flag, bound T/2
     - 333.3 ps
     - 312.5 ps
   * - APB acknowledge, core-alive flag and reset notice into ``pclk``,
       bound T/2
     - 333.3 ps
     - 312.5 ps
   * - Constraints
     - ``func.sdc``
     - ``func_6400.sdc``

The gate levels at 1.6 GHz are those of 1.5 GHz scaled by the time that a
stage keeps for logic once the uncertainty (20 ps), an RVT SDFHx1's
clock-to-output at SS (about 95 ps) and its setup (about 33 ps) are taken off,
477 ps against 519 ps, or 0.92. The other crossings keep their bounds at both
grades (10 ns into ``pclk`` and from ``rst_apb_n``, 6.4 ns from ``rst_ts_n``
and on the scan hop into ``clk_ts``).

Which grade binds
-----------------

Every setup window is a fraction of T, or T less a budget fixed in
picoseconds, so each is shorter at 1.6 GHz, and setup is closed at that
grade. Most hold checks take launch and capture on the same edge of one
clock, the PHY ports against their minimum delay of 0 among them, and do not
depend on the period. Two hold checks depend on it, and each has T/4 of
margin, 10.4 ps less at 1.6 GHz:

* Port to core. The port register launches at T/4, and the hold check is
  against the ``clk_core`` edge at 0.
* Core to port. The port latch passes the new word when it opens at T/2, and
  the ``clk_phy`` edge at T/4 must not take it.

A flop-to-flop core-to-port transfer with a setup multicycle of 2 would behave
the other way. Its word, launched at 0, would have to arrive after T/4 plus
about 36 ps (`Core-to-port hold`_), 203 ps at 1.5 GHz and 192 ps at 1.6 GHz,
so the slower grade would set its hold cells. The port latches remove that
check, and no hold check is harder at 1.5 GHz. The hold cells are therefore
the same for both grades. The flow repairs and times three modes at once
(func at 1.5 GHz, func_6400 at 1.6 GHz, and shift), so that the one database
meets each grade's own constraints.

Core-to-port latches
--------------------

The word from C2 or R4 reaches its latch by the opening edge at T/2, or
borrows up to the closing edge at T, and the latch passes it to the port
register in 0.75T. The windows and the slacks of run r006 at 1.5 GHz (release
1.0's first routed database) are below. The slacks at 1.6 GHz are derived by
taking off the change of each window, so they are estimates for the present
layout.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Check
     - Window, 1.5 GHz
     - Window, 1.6 GHz
     - Slack, 1.5 GHz (r006)
     - Slack, 1.6 GHz (derived)
   * - C2 or R4 to latch opening, T/2, no borrowing, SS
     - 333.3 ps
     - 312.5 ps
     - 78.3 ps
     - 57.5 ps
   * - Latch opening to port register, 0.75T, SS
     - 500.0 ps
     - 468.75 ps
     - 150.1 ps
     - 118.9 ps
   * - Hold at the T/4 edge, T/2 - T/4 after the opening, FF
     - 166.7 ps
     - 156.25 ps
     - 171.2 ps
     - 160.8 ps
   * - Hold at the latch's closing edge, FF
     - same edge
     - same edge
     - 15.2 ps
     - 15.2 ps

The falling edge of ``clk_core`` opens the latches. A late falling edge comes
off the latch-to-register setup and an early one off the hold at the T/4 edge,
so at 1.6 GHz the block tolerates a falling edge about 119 ps early or late, a
duty cycle of about 31% to 69%, against about 150 ps (28% to 72%) at 1.5 GHz.

PHY ports
---------

The budgets outside the block are fixed in picoseconds, so every PHY port path
loses the whole 41.7 ps of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - 1.5 GHz
     - 1.6 GHz
   * - Host input to port register, T - 300 ps
     - 366.7 ps
     - 325.0 ps
   * - DIMM input to port register, T - 270 ps
     - 396.7 ps
     - 355.0 ps
   * - Port register to host output, T - 300 ps
     - 366.7 ps
     - 325.0 ps
   * - Port register to DIMM output, T - 270 ps
     - 396.7 ps
     - 355.0 ps
   * - Share of T outside the block, host and DIMM side
     - 45.0%, 40.5%
     - 48.0%, 43.2%

Each window holds the 20 ps uncertainty, up to 30 ps of port-register skew
about the mean arrival that the budgets count from, and the register's setup
(about 33 ps at SS) or its clock-to-output (about 90 to 105 ps at SS into 1.4
to 2.9 fF). The inputs also carry the hold delay that their minimum input
delay of 0 needs at FF, two or three hold cells on most of them. A hold cell
is about twice as slow at SS as at FF (HB1xp67 31.8 and 17.3 ps into 0.72 fF,
HB4xp67 88.1 and 45.1 ps into 1.44 fF, both at 20 ps input slew), so about 40
to 60 ps of hold delay at FF costs about 80 to 120 ps at SS. At 1.6 GHz a host
input then keeps about 325 - 20 - 30 - 33 - 120 = 122 ps for its wire and
buffer, and a host output about 325 - 20 - 30 - 105 = 170 ps (estimates).

SRAM access
-----------

The SRAM macros have a typical view only, which every corner takes with a
derate of 10%. The view's access time of 218 ps becomes 240 ps at the late
derate, and its setup and hold are 50 ps each. The SRAM clock pins lead their
wrapper registers by 18.0 to 31.7 ps at SS and 3.7 to 18.0 ps at FF (run
r035). The lead is tree delay, the same at both grades. It lengthens the read
path and shortens the input path, so each window below is taken at the lead
that is worst for it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Path at SS
     - 1.5 GHz
     - 1.6 GHz
   * - SRAM clock to wrapper register, T - 240 - 20 ps plus the least lead
       (18.0 ps)
     - 424.7 ps
     - 383.0 ps
   * - Channel register to SRAM input, T - 50 - 20 ps less the greatest lead
       (31.7 ps)
     - 565.0 ps
     - 523.3 ps

The read path carries wire and the register's setup only, so 383 ps is ample.
The input path carries the choice between lookup, write-back, APB access and
the clear walk, and is the one that must be watched at 1.6 GHz. The hold at
the SRAM inputs does not depend on the period. Every figure through an SRAM
rests on the typical-only view and is an estimate.

Clock-gate enables
------------------

A clock gate stands above its leaf buffers, so its clock pin sees an edge
earlier than the registers that launch its enable, by the gate's own delay and
the leaf level below it. From the library at SS and 40 ps slews this is about
70 to 95 ps. An SLVT ICGx4 takes 33 to 46 ps into 11.5 to 23 fF, an LVT leaf
buffer such as BUFx6f 33 to 43 ps into its cluster, and the leaf wire about
5 ps. With an enable setup of about 45 ps, the enable logic and its launching
register get T - 65 ps less the tree below the gate, 465 to 490 ps at
1.6 GHz, against 572 ps (T - 20 - 33) between two flops (estimates). The LVT
leaves of the power recovery add a few picoseconds to the loss (run r035).

The worst setup path of release 1.2 ends at such an enable,
``u_sc1.u_overlay.u_wb_gate.u_icg/ENA``, with +22.2 ps at 1.5 GHz in the
flow's timing at SS (run r035). At 1.6 GHz it has 22.2 - 41.7 = -19.5 ps, as
measured in run r038. The clock-gate enables are the budget most at risk at
1.6 GHz.

Long port paths of subchannel 1
-------------------------------

Subchannel 1 carries its command, write and read buses round subchannel 0 in
an L. In release 1.2's layout its command pipe stands 204.4 um from its host
port registers and its rewrite 179.9 um from its DIMM port registers (unit
centres, run r035). A repeated wire costs about 0.37 ps/um at SS. An LVT
BUFx12f drives in about 22 ps plus 0.48 ps/fF at 40 ps slew, and with
extracted M4 and M5 wire of about 18 ohm/um and 0.145 fF/um (see `Clock wire
estimate`_) a segment of L um takes about 23 + 0.07L + 0.001L² ps, which is
least per micron at about 150 um. The two hops therefore cost about 76 and
67 ps, plus the spread of each bus along its half edge (estimates).

Each hop is wire only, whether it lies between a port register and C1 or R1
or between two pipeline stages. A port-to-core path at 1.6 GHz keeps about
468.75 - 20 - 95 - 33 - 27 = 294 ps for its wire, the last term being 5% of
the mean ``clk_phy`` and ``clk_core`` latencies at SS (257.5 and 282.5 ps), so
these hops fit at both grades.

Crossing offset
---------------

The offset at a crossing pair is the phase of ``clk_phy`` at the pins plus the
difference of the two trees' latencies at that pair (for a port latch, the
latency of the falling edge). The trees set that difference in picoseconds,
the same at both grades, while the PLL moves ``clk_phy`` by a quarter of each
grade's period. The window of 60 ps either side of T/4 therefore asks the same
of the trees at both grades. At every pair the ``clk_phy`` latency must lie
within 60 ps of the ``clk_core`` latency. A fixed band of 106.7 to 216.25 ps,
where the two windows overlap, would hold only for a phase fixed in
picoseconds. The clock check measures the offsets of each grade under that
grade's own constraints and holds them to its own window.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Offset
     - 1.5 GHz
     - 1.6 GHz
   * - Planned lead of 20 ps at SS
     - 146.7 ps
     - 136.25 ps
   * - Planned lead of 12 ps at FF
     - 154.7 ps
     - 144.25 ps
   * - Release 1.2 at SS (run r035, derived at 1.6 GHz)
     - 117.5 to 152.3 ps
     - 107.1 to 141.9 ps
   * - Release 1.2 at FF (run r035, derived at 1.6 GHz)
     - 138.2 to 160.5 ps
     - 127.8 to 150.1 ps
   * - Release 1.3 at SS (run r039, measured)
     - 127.3 to 154.5 ps
     - 116.9 to 144.1 ps
   * - Release 1.3 at FF (run r039, measured)
     - 144.6 to 163.8 ps
     - 134.2 to 153.4 ps
   * - Release 1.4 at SS (run r045, measured)
     - 125.1 to 156.8 ps
     - 114.7 to 146.3 ps
   * - Release 1.4 at FF (run r045, measured)
     - 142.2 to 166.3 ps
     - 131.8 to 155.9 ps

The planned lead keeps the offset 40 ps (SS) and 48 ps (FF) above the lower
edge of either window. Release 1.2's trees kept 10.8 ps above it at SS and
66.2 ps below the upper edge at FF, at both grades, release 1.3's kept
20.6 ps and 62.9 ps, and release 1.4's keep 18.4 ps and 60.4 ps. Release
1.4's offsets also lie inside the band of 106.7 to 216.25 ps at both grades.

Baseline at 1.6 GHz
-------------------

Run r038 timed release 1.2's routed database (commit a68c35d) against the
1.6 GHz constraints in the flow's timing at SS with extracted parasitics. The
worst setup slack was -19.5 ps and the total -6,163 ps, on 1,082 endpoints
(measured):

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Endpoints
     - Count
     - Worst slack
   * - Clock-gate enables
     - 3
     - -19.5 ps
   * - Rewrite and fault queue
     - 621
     - -12.2 ps
   * - Cell-table hash
     - 19
     - -11.7 ps
   * - APB register reads and log
     - 157
     - -11.6 ps
   * - Command tracker
     - 79
     - -11.6 ps
   * - Overlay
     - 68
     - -11.6 ps
   * - Range match
     - 48
     - -10.9 ps
   * - Other core registers
     - 52
     - -10.8 ps
   * - SRAM inputs
     - 33
     - -10.6 ps
   * - Port registers and core-to-port latches
     - 1
     - -9.4 ps
   * - Scan outputs
     - 1
     - -7.3 ps

Release 1.2's threshold recovery returned to RVT the LVT and SLVT cells that
kept 30 ps of setup slack at 1.5 GHz, so most failing endpoints sit near
30 - 41.7 = -11.7 ps at 1.6 GHz. The recovery now keeps 15 ps at 1.6 GHz, and
synthesis aims at 1.6 GHz. The limits in picoseconds or percent stand as they
are:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Limit
     - Release 1.2 at 1.5 GHz (measured)
     - At 1.6 GHz
   * - Insertion, at most 380 ps
     - 318.5 and 286.2 ps at SS (r035)
     - The same, since the trees do not change.
   * - Skew, at most 60 ps
     - 28.5 and 14.8 ps at SS (r035)
     - The same.
   * - Hold and delay cells, under 7%
     - 297.11 um², 1.97% (r035)
     - The same hold checks, so the same need.
   * - SLVT, at most 28%
     - 5.92% (r035)
     - 28% of 93,452 placed cells is 26,166, so about 20,600 more cells may
       be SLVT.
   * - IR drop, within 3%
     - 1.18% on VDD, 1.00% on VSS (r036)
     - About 1.26% and 1.07%, with every current raised in proportion to
       the clock (estimate).

Release 1.2 at 1.5 GHz signed off with setup +19.97 ps at SS and hold
+3.57 ps, 194.87 mW on the workload and 942,141 um of wire (run r036).

Layout at both grades
---------------------

Synthesis and placement now read the 1.6 GHz constraints, and every repair
behind the tree times the functional mode of each grade and shift together.
The threshold recovery keeps 15 ps of setup slack at 1.6 GHz. The one
database of release 1.4 gives (runs r045 to r047, measured):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.5 GHz
     - 1.6 GHz
   * - Setup slack at SS, flow
     - +46.4 ps
     - +15.0 ps
   * - Setup slack, sign-off
     - +45.4 ps
     - +14.1 ps
   * - Hold slack, sign-off, worst of every mode and corner
     - +6.4 ps
     - +6.4 ps
   * - Workload power, sign-off
     - 194.66 mW
     - 202.68 mW
   * - Static IR drop, VDD and VSS, sign-off
     - 1.04%, 1.02%
     - 1.10% VDD, 1.09% VSS
   * - Crossing offsets, SS to FF
     - 125.1 to 166.3 ps
     - 114.7 to 155.9 ps
   * - Hold and delay cells
     - 367.97 um², 2.42%
     - 367.97 um², 2.42%
   * - SLVT cells
     - 6.31%
     - 6.31%

The clock-gate enables meet 1.6 GHz in this layout: the setup class report
of every mode and corner lists no failing endpoint (run r045).


Test
====

Scan
----

Every functional flop except the reset synchronizers is an SDFH scan flop. The
16 chains are stitched after placement. The 1,424 port registers on
``clk_phy`` form one chain along the north and east bands. The other 15
chains cut the rest into equal parts of 1,316 or 1,317 flops along a Hilbert
order of the core, so each holds a compact region. ``pclk`` and ``clk_ts``
have fewer flops than a chain and join whole the chain that holds most of
them. Within a chain each tree is one run, and the run of the clock that the
chain's ports are timed against comes last, so that every chain ends on that
clock. Within a run, the flops of one clock gate follow each other, because a
hop between two gates' branches has their skew to cover: ordered by place
alone, 4,951 hops needed hold cells in run r015, and 300 in r016 once each
gate's flops were kept together. Wherever a chain passes from one tree to
another, it takes a lockup latch (DLLx1) clocked by the launching tree. A
chain never ends on the first flop of a synchronizer. The SDFHx1 has
only an inverting output, so each chain inverts its data at every stage.

In shift mode ``scan_en`` is 1, one 100 MHz test clock drives all four trees,
every clock gate passes the clock through its test enable, and every reset pin
is held inactive. A shift simulation of the stitched netlist flushes a pattern
through every chain and checks it at ``scan_out``.

Verification
------------

The Potto-MFI interface and a reference model come before the RTL. The ordering
rules of the command tracker and the overlay pipeline are model-checked at
their smallest colliding size before their RTL. Model ddr5_bank covers the
command messages per bank with two ranks and non-target termination, and model
overlay_pipe covers the overlay pipeline cycle by cycle with its tables,
forwarding, clears and the walk. They run with ``make model``, outside CI. The
self-checking top-level testbench is written from the interface, independently
of the RTL, in at most twelve runs. One of them is a sustained workload on both
subchannels that measures throughput and latencies and gives the activity for
power.

Some logic cannot be reached by the bench. The fault queue's full guard never
acts with ``READ_LATENCY`` in range (Potto-MFI interface, Queue depth), so a
mutant that disables it survives the bench. ``STALE_ENTRIES`` and
``LOG_DROPPED`` would need 65,535 events to saturate, and the bench stops short
of that.



Injection arm
=============

The ``INJECT`` register (see Arming in the Potto-MFI interface) arms each
subchannel for injection. Release 1.1 added it to release 1.0 as a metal-only
change on spare cells. From release 1.2 it is part of the RTL, with the same
function, and is an ordinary register of the APB bridge: on a scan chain, in
the reset check and in the shift simulation.

The register is two bits in the APB bridge, in the ``clk_core`` domain, with
its decode at offset 0x008 beside ``ID`` and ``STATUS``, and it resets to 1
in both bits. Each bit gates the D input of its subchannel's ``cmd_lookup``
register, so that a command is armed by the value in cycle 2 of the lookup
path. Gating the lookup and nothing after it makes a command of a subchannel
that is not armed behave as a read to a closed bank does. Every user of a
lookup, reads and writes alike, is qualified by ``cmd_lookup``: the range
match, the cell-table and overlay reads, the merge and write-back, the record
and the refusal count. So such a command gets no targets in its queue entry,
no record and no merge. ``cmd_valid`` is not gated, so the queue entry, the
pass-through, the tables and APB access do not see the bit. Gating the output
of ``cmd_lookup`` instead would put the register bit's trip across the die
inside the lookup path, which missed setup by 170 ps in release 1.1's trial
(design review, A1).

An ``INJECT`` access is answered a cycle after its decode, together with the
local acknowledge, and is never refused. The decode is registered as
``inject_select`` and a write as ``inject_write`` before it lands, so that the
14-bit decode and the wire to each subchannel each get a whole cycle.
