============================
Potto-MFI integration notes
============================

Potto-MFI is handed to chip integration as one hard block, ``potto_mfi``, in
ASAP7. It sits between the host-side and DIMM-side DDR5 PHYs of one channel,
takes four clocks and three resets at its south-west corner, and is
programmed over APB3. Its behaviour at the ports and registers is given in the
Potto-MFI interface, and its floorplan, clocking and budgets in the Potto-MFI
specification.


Hand-off views
==============

``make views`` builds every view from a clean checkout of the block's
repository and the installed tools, into ``build/flow/views/``. The text views
that integration reads are also committed in ``views/``, each with a first
line that names the make target. The sign-off run compares each committed copy
with a fresh build.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 48

   * - File
     - Corner or mode
     - Committed
     - Content
   * - ``potto_mfi.gds``
     - all
     - no
     - The routed block, streamed with the standard cells' layouts. The kit
       ships the SRAMs as abstracts only, so the 18 SRAM instances are empty
       cells named as their LEF macros, to be merged with the memory
       layouts of the chip's library.
   * - ``potto_mfi.lef``
     - all
     - yes
     - Outline, signal pins (M5 on the north and south edges, M4 on the
       east edge), VDD and VSS on the M9 mesh, and obstructions over the
       block on M1 to M9.
   * - ``potto_mfi_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - no (about 4 MB each)
     - Timing models, each written in a session of its own corner, so that it
       carries that corner's clock-to-output, and from the 1.5 GHz
       constraints without the board's driving cell, which the chip's own
       drivers replace. The SRAMs have typical views only, so every figure
       of a path through an SRAM is an estimate at SS and FF.
   * - ``potto_mfi.v``
     - all
     - no
     - The final netlist, with scan chains, lockup latches and spare cells,
       without fill and tap cells.
   * - ``potto_mfi_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS, TT, FF
     - no
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the three files hold the same extraction.
   * - ``potto_mfi_func.sdc``, ``potto_mfi_func_6400.sdc``,
       ``potto_mfi_shift.sdc``
     - func at 1.5 GHz, func at 1.6 GHz, shift
     - yes
     - Each mode's constraints as the layout tool writes them behind the
       built tree, with every object named and no file sourced.
   * - ``potto_mfi_pins.tsv``
     - all
     - yes
     - Every signal pin with its edge, its order along that edge from the
       south-west corner, direction, layer and position.
   * - ``potto_mfi_hold.rpt``
     - func and shift at FF
     - yes
     - Hold-buffer and delay-cell area per launch and capture domain pair,
       per budget row, and per pair and cause.
   * - ``potto_mfi.odb``, ``potto_mfi.def``
     - all
     - no
     - The routed database that the views come from, for ECOs, and its DEF.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Frequency
     - Source and relation
   * - ``clk_core``
     - 1.5 or 1.6 GHz
     - PLL. Period T = 666.7 ps or 625.0 ps (see `Speed grades`_).
   * - ``clk_phy``
     - 1.5 or 1.6 GHz
     - Same PLL, rising T/4 after ``clk_core`` at the pins.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous.
   * - ``clk_ts``
     - 156.25 MHz
     - The rack's time base, asynchronous.

All four enter on the south edge at the south-west corner, where the PLL
sits. Every port is timed on a clock that enters at the boundary (the PHY
ports on ``clk_phy``, APB on ``pclk``, ``ts_sync`` on ``clk_ts``). No port is
on a divided clock and no clock is generated inside the block. In shift mode
one 100 MHz test clock drives all four pins.

The phase of ``clk_phy`` is the integrator's to provide. The block is timed
with ``clk_phy`` exactly T/4 after ``clk_core`` at the pins, with 20 ps of
setup and 8 ps of hold uncertainty on every clock. Jitter must fit within that
uncertainty. A static phase error between the two pins is not covered. A late
``clk_phy`` comes straight off the hold margin of the 712 core-to-port bits,
and either sign moves the offset at the crossing flops, which must stay within
60 ps of T/4. Any expected error must therefore be given back as a changed
waveform, and the block timed again with it.

The block's trees start at its pins. The chip's tree should deliver
``clk_core`` and ``clk_phy`` to the pins early by the block's mean latency, so
that the block's registers switch with the chip's own, and must keep the T/4
between the two pins. The latencies from the pins, with extracted wires, are
(run r035):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` mean latency
     - 282.5 ps
     - 220.3 ps
     - 187.8 ps
   * - ``clk_core`` insertion (latest)
     - 318.5 ps
     - 250.3 ps
     - 215.1 ps
   * - ``clk_core`` skew
     - 28.5 ps
     - 22.9 ps
     - 20.2 ps
   * - ``clk_phy`` mean latency
     - 257.5 ps
     - 203.2 ps
     - 174.9 ps
   * - ``clk_phy`` insertion (latest)
     - 286.2 ps
     - 223.6 ps
     - 190.0 ps
   * - ``clk_phy`` skew
     - 14.8 ps
     - 9.5 ps
     - 6.8 ps

The port budgets count from the mean ``clk_phy`` latency at the port
registers, so a PHY times against its own clock edge delayed by that mean.
``pclk`` and ``clk_ts`` are asynchronous to the rest and need no balance.

Speed grades
------------

One layout serves DDR5-6000 and DDR5-6400, and is signed off at each. The
PLL runs ``clk_core`` at a quarter of the data rate and ``clk_phy`` a quarter
of a period after it. The PLL and ``READ_LATENCY`` (see `Read latency`_) are
all that change with the grade. The PLL must give:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 22 28

   * - Grade
     - ``clk_core``, ``clk_phy``
     - ``clk_phy`` after ``clk_core`` at the pins
     - Offset window at the crossing flops
     - Constraints
   * - DDR5-6000
     - 1.5 GHz, T = 666.7 ps
     - 166.7 ps
     - 106.7 to 226.7 ps
     - ``views/potto_mfi_func.sdc``
   * - DDR5-6400
     - 1.6 GHz, T = 625.0 ps
     - 156.25 ps
     - 96.25 to 216.25 ps
     - ``views/potto_mfi_func_6400.sdc``

The phase of ``clk_phy`` is a quarter of the grade's own period, not a delay
fixed in picoseconds. ``pclk``, ``clk_ts``, the test clock, the shift
constraints and every port budget are the same at both grades. Both core
clocks should have 50% duty, and the duty cycle that the block accepts at
each grade is given in `Constraints and modes`_.

The block is timed at the exact quarter period. A static phase error between
the pins moves every crossing offset by the same amount, and at the 712 port
latches a late falling edge of ``clk_core`` moves it the other way by as much,
since the falling edge opens them. The block's trees put the offsets at T/4
less 9.9 to 41.6 ps at SS and T/4 less 0.4 to 24.5 ps at FF (run r045), the
same at both grades. The offsets therefore stay in their window while the
phase of ``clk_phy``, less any delay of the falling edge of ``clk_core``, lies
between 18.4 ps early and 60.4 ps late at the pins, at either grade. At 50%
duty this is a limit on the phase alone, and every 1% of duty away from 50%
takes 6.7 ps (1.5 GHz) or 6.3 ps (1.6 GHz) of it.
Inside those figures an error still comes off the timing margins, so an
expected error must be given back as a changed waveform, as above.


Resets
======

``rst_core_n`` resets the ``clk_core`` and ``clk_phy`` domains, ``rst_apb_n``
the APB slave, and ``rst_ts_n`` the timestamp counter. All three are
asynchronous and active low, may be asserted at any time and in any order, and
are released inside by a synchronizer per clock domain. The flops behind them
reset on clock edges, so the clocks must run while a reset is asserted for the
outputs to take their reset values, and ``rst_core_n`` should stay asserted
until the PLL has locked. Each reset alone leaves the other domains running.
In shift mode all three must be held at 1.

A four-state simulation of the block needs ``rst_apb_n`` asserted, with
``pclk`` running, before or while ``rst_core_n`` is released at power-up.
Released first, the core side of the APB handshake samples the slave's request
before it has a value, and keeps unknown state until the next core reset. The
silicon takes either value of a flop that has not yet been reset, so this
order matters only to the simulation.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - In its own domain
     - At the other ports
   * - ``rst_core_n``
     - Banks close, the queue and log empty, counters and descriptor
       enables clear. The PHY ports pass nothing: DIMM outputs idle
       (``cs_n`` all 1, ``wrdata_en`` 0) and host ``rddata_valid`` 0. Traffic
       is taken from the third ``clk_phy`` edge after the pin rises.
     - APB accesses are refused until the core is out of reset. The
       timestamp runs on.
   * - ``rst_apb_n``
     - The slave ignores ``apb_psel``, drives its outputs at 0 from the
       second ``pclk`` edge, and samples ``apb_psel`` from the third ``pclk``
       edge after the pin rises.
     - Traffic, injection, registers and the log are unchanged. An access in
       progress takes full effect or none.
   * - ``rst_ts_n``
     - The counter holds 0 and ``ts_sync`` is ignored. It runs from the third
       ``clk_ts`` edge after the pin rises.
     - Records carry their timestamp valid bit at 0 until ``ts_valid``
       returns.

No port accepts a transfer while the logic behind it is in reset. The full
behaviour is in the Potto-MFI interface, section Resets.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Edge
     - Stretch
     - Layer
     - Order
   * - North
     - x 72 to 221 um
     - M5
     - From the north-east corner westwards, the host sc0 group, then the
       host sc1 group.
   * - East
     - y 0 to 221 um
     - M4
     - From the north-east corner southwards, the DIMM sc0 group, then the
       DIMM sc1 group.
   * - South
     - x 0 to 72 um
     - M5
     - From the south-west corner eastwards, ``clk_core``, ``clk_phy``,
       ``pclk``, ``clk_ts``, ``rst_core_n``, ``rst_apb_n``, ``rst_ts_n``,
       ``ts_sync``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[15]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``.

A subchannel group on a PHY edge holds 356 pins. It begins, nearest the
corner, with ``cs_n[0]`` to ``[3]``, ``ca[0]`` to ``[27]``, ``wrdata_en[0]``
and ``[1]`` and ``rddata_valid[0]`` and ``[1]``. Devices 0 to 9 follow. Device
d holds, for beats b = 0 to 3 in turn, ``wrdata[40b + 4d]`` to
``[40b + 4d + 3]`` and then ``rddata[40b + 4d]`` to ``[40b + 4d + 3]``. The
prefix is ``host_scN_`` on the north edge and ``dimm_scN_`` on the east edge.
The north pins are about 0.21 um apart and the east pins about 0.31 um. Each
clock pin has an empty track on either side.

The PHYs should follow the same order, so that each device's wires run
straight to the block and the nested paths of the two subchannels do not
cross.


PHY timing
==========

Every PHY port has its register at the pin, clocked by ``clk_phy``. The block
is timed with these budgets outside it, each counted from the mean ``clk_phy``
latency at the port registers, and the PHYs must meet them at the pins:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Budget outside
     - What the PHY must meet at the pins
   * - ``host_*`` inputs
     - 300 ps, minimum 0
     - Data valid at most 300 ps after the ``clk_phy`` edge, and held until
       that edge.
   * - ``host_*`` outputs
     - 300 ps, minimum 0
     - The block drives new data within T - 300 ps of the edge (366.7 ps at
       1.5 GHz, 325.0 ps at 1.6 GHz). The PHY may take up to 300 ps of setup
       and needs no hold past the edge.
   * - ``dimm_*`` inputs
     - 270 ps, minimum 0
     - As the host side, with 270 ps.
   * - ``dimm_*`` outputs
     - 270 ps, minimum 0
     - The block drives within T - 270 ps of the edge (396.7 ps at 1.5 GHz,
       355.0 ps at 1.6 GHz).

The board drivers and loads of the sign-off are a BUFx4 and 4 fF on every
pin. A minimum of 0 is the hardest case for hold at the inputs: the 707 PHY
inputs that needed delay cells for it take about 120 um² of them (see the
hold-cell report). A PHY that gives a larger minimum output delay frees them.

Inside, the 712 core-to-port bits pass a latch that is open while ``clk_core``
is low, beside their port registers, so that a word launched at a ``clk_core``
edge is taken by its port register at the ``clk_phy`` edge 1.25 periods later,
while the closed latch holds the previous word for the edge at T/4. Port-to-core data is
taken at the next ``clk_core`` edge, 0.75 periods after the ``clk_phy`` edge.
The PHYs see only the port registers, so neither transfer adds to their
budgets, but the falling edge of ``clk_core`` matters (see Constraints and
modes).


Constraints and modes
=====================

The constraints are arranged by clock and interface. Each exception carries
its reason in the file.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks and settings
     - Exceptions and reasons
   * - ``func``
     - ``clk_core`` 666.7 ps, ``clk_phy`` 666.7 ps with its rising edge at
       166.7 ps, ``pclk`` 10 ns, ``clk_ts`` 6.4 ns. ``scan_en`` held at 0.
       Host ports 300 ps and DIMM ports 270 ps on ``clk_phy``, APB 5 ns on
       ``pclk``, ``ts_sync`` 3.2 ns on ``clk_ts``, each with a minimum of 0
       and counted from the mean clock arrival at the port registers.
     - No exception between ``clk_core`` and ``clk_phy``. Core-to-port data
       passes a latch open while ``clk_core`` is low, so the default relations
       capture it 1.25T after launch and the edge at T/4 keeps the previous
       word. Crossings with ``pclk`` and ``clk_ts``
       bounded to one destination period with clock latency ignored and hold
       not checked, because they are synchronized. The Gray timestamp bits
       bounded to half a core period (0.333 ns), so that a sample never mixes
       two counts. Reset pins bounded in the same way, because they enter
       synchronizers.
   * - ``func_6400``
     - As ``func``, with ``clk_core`` and ``clk_phy`` at 625.0 ps and the
       rising edge of ``clk_phy`` at 156.25 ps.
     - As ``func``. The bounds of one core period (``pclk`` into
       ``clk_core`` and ``rst_core_n``) are 625.0 ps and the Gray bits'
       bound 0.3125 ns.
   * - ``shift``
     - One test clock of 10 ns on all four clock pins. ``scan_en`` held at
       1, reset pins held at 1. ``scan_in`` and ``scan_out`` timed against
       the test clock.
     - None beyond the held pins. The lockup latches inside take care of the
       changes of clock tree along the chains.

The block is timed in all three modes, for setup at SS and for hold at SS, TT
and FF. Each grade is signed off with its own functional mode and the shift
mode. The chip's constraints should use the block's Liberty views with the
same waveforms. The falling edge of ``clk_core`` matters: it opens the 712
port latches. The constraints assume 50% duty. The latches' own setup and
hold leave the falling edge far more room than the crossing offset does, so
the duty cycle is bound by the offset limit given with the clocks in
`Clocks`_, about 41% to 53% with no phase error.

In the committed SDC of each mode, every clocked port is timed against the
clock pin of one register inside the block for each clock, named with
``-reference_pin`` (in func of release 1.0, for example, the APB ports against
``u_apb.req_wdata[27]$_DFFE_PP_/CLK``). A delay given that way counts from the
clock's arrival at that pin rather than from the edge at the clock port. The
sign-off counts every port budget from the mean arrival of the port's clock at
the registers that it clocks, the same mean latency by which the chip's tree
should deliver ``clk_core`` and ``clk_phy`` early (see Clocks). Once the tree
is built, the constraints ask the sign-off command for the register whose
arrival lies nearest that mean at every corner, and the written SDC keeps its
pin by name. That name comes from synthesis and the choice from the built
tree, so the reference pins follow each release's layout, and the SDC of
another release can name a register that is missing or sits elsewhere on the
tree. Integration must therefore take the SDC of the release that it
integrates.


Read latency
============

``READ_LATENCY`` of each subchannel must match the DIMM side. It is the number
of DFI phases (DRAM clocks) from a read command at the host-side pins to its
first beat pair at the DIMM-side pins, so it is 6 phases for the block's own
command latency plus the DIMM-side PHY's read latency in phases, from a read
command at its DFI input to its first read-data phase. It must lie between 24
and 88. After the DIMM side is trained, software writes it for each
subchannel, with no reads in flight. The DIMM side's latency in clocks differs
between the speed grades, so a value holds only for the grade at which it was
trained. The setting can be checked under read traffic. With a wrong value
every read adds one to ``STALE_ENTRIES`` and one to ``UNMATCHED_BURSTS``, and
with the right value both stay at 0.

After a core reset, software should wait until the walk-busy bits in
``STATUS`` are 0, write ``READ_LATENCY``, and then load descriptors with each
enable written last.


Power
=====

VDD and VSS are on the block's M8 and M9 mesh. The chip must feed both rails at
bump sites on a 50 um grid over the block, alternating VDD and VSS, or more
densely. The sign-off takes its feed points at those sites, each as wide as
the straps under a 16 um pad. On the sustained workload the block draws the
power below, most of it in its 18 SRAMs. The SRAM figure rests on
typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, workload)
     - DDR5-6000, 1.5 GHz (r046)
     - DDR5-6400, 1.6 GHz (r047)
   * - Block power
     - 194.66 mW
     - 202.68 mW
   * - of which SRAMs
     - 147.10 mW
     - 151.99 mW
   * - Static drop in the block, VDD and VSS
     - 1.04% VDD, 1.02% VSS
     - 1.10% VDD, 1.09% VSS

The IR-drop limit of 3% per rail is shared between the levels, since their
drops add. The block's grid is designed for at most 2% from its feed points
to its cell rails, with each SRAM counted at 4 mW more, and the chip's grid
and package, from the supply to those feed points, must stay within the other
1% at both grades. The block's own drop is well inside its 2% at either
grade.


Scan
====

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, all
stitched after placement. Their ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Chains
     - Flops
     - Clock trees, in order
     - Lockup latches
   * - 0
     - 1,317
     - ``pclk`` (86 flops), ``clk_ts`` (97), ``clk_core`` (1,134)
     - 2, on ``pclk`` and ``clk_ts``, each where the chain leaves that tree
   * - 1 to 14
     - 1,317
     - ``clk_core``
     - none
   * - 15
     - 1,424
     - ``clk_phy``, the port registers
     - none

Every chain ends on a flop of the clock that its ports are timed against in
func, ``clk_phy`` for chain 15 and ``clk_core`` for the others. Each flop's
only output is inverting, so a chain of an odd number of flops inverts (the
chains of 1,317 flops) and the others do not. The exact order of each chain is
written by the stitching stage with the final netlist.

For shift, the tester holds ``scan_en`` at 1 and every reset pin at 1, and
drives one clock of up to 100 MHz on all four clock pins. The shift
constraints time ``scan_in`` and ``scan_out`` against that clock with 2 ns
outside the block in each direction, so the tester may change ``scan_in`` up
to 2 ns after a rising edge and strobe ``scan_out`` up to 2 ns before the
next. In functional mode ``scan_en`` must be 0, and ``scan_out`` carries chain
data that has no functional meaning.

From release 1.2 the ``INJECT`` bits, ``inject_select`` and ``inject_write``
are ordinary scan flops on the chains, so scan reaches them and the logic
around them like any other register.


Spare cells
===========

672 spare cells in 56 groups stand over the block for metal-only changes: 20
groups in each subchannel, 6 along each port band and 4 in the south-west
block. A group holds two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1,
an OAI22x1, an XOR2x2, a DFFHQNx1 and the TIELOx1 that ties every input of
the group low. Outputs are open, and the flop is clocked by ``clk_phy`` in the
port bands and by ``clk_core`` elsewhere. Their names begin with
``spare_REGION_GROUP_``, so each can be found in the netlist and the database.
A change uses a spare by cutting its inputs from the group's tie net and
wiring its pins to the nets of the fix on M2 and above, so the cell layers
stay as they are.
