=======================
Potto-MFI design review
=======================

The plan was reviewed before design work, against the requirements only, by
working concrete cases through it and recomputing its budgets. Only faults
shown by a failing case were kept. Each row gives the case, its severity, the
fix now in the specification or the reason for none, and the run, model or
layout check that covers it. A serious fault gives wrong results or misses a
target in normal use, a moderate one does so in a less common sequence, and a
minor one is a margin that can fail at one corner.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bursts were matched to queue entries by order alone. An MRR returns a
       burst but had no entry, so after RD0, MRR, RD1 the MRR data took RD1's
       faults and every later burst those of the next read. A read blocked by
       the registering clock driver, or issued just before a core reset,
       shifted the queue the other way.
     - serious
     - Entries for RD, RDA and MRR, stamped with the issue phase. A burst
       takes the head entry only within one phase of stamp plus read latency.
       Stale entries are dropped and unmatched bursts pass, both counted.
     - bench runs queue and reset_core, reference model
   * - R2
     - One valid bit per core cycle cannot frame a burst that starts in
       phase 1. Its beats 0 and 1 land in lanes 2 and 3 and beats 14 and 15
       in a fifth cycle, so targets hit the wrong beats and the next burst
       takes its entry early. Writes had the same fault.
     - serious
     - A valid or enable bit per phase, 712 pins per edge. Entries keep their
       start phase, and the rewrite chooses the head or the next entry per
       phase.
     - bench run phase
   * - R3
     - The clear walk after a core reset raced APB table writes and stuck
       hits. A cell-table write to set 250 in the first cycle after release
       completed and was then overwritten by the walk. A stuck hit during the
       walk was erased, and a second could leave one tag in both ways.
     - serious
     - Table accesses wait and allocations are refused and counted until the
       walk ends. ``STATUS`` shows the walk.
     - bench run reset_core
   * - R4
     - A clear of one set and way that came between a merge's read and its
       write-back was undone, because the write-back restored the cleared
       slots.
     - moderate
     - Clears join the comparison of write-backs in flight by set and way. A
       write-back whose read came before the clear keeps only its own new
       slots.
     - model overlay_pipe, bench run overlay
   * - R5
     - Range descriptors had no enable. After reset every descriptor hit
       every address (mask 0) or address 0, and a descriptor half rewritten
       under traffic was live with a new value and an old mask.
     - moderate
     - An enable per descriptor, cleared by reset and written last. A mask
       bit of 1 compares.
     - bench runs tables and reset_core
   * - R6
     - At one column command per cycle, overlay write-backs never found a
       free SRAM cycle, so pending writes grew without bound or a read
       missed its stuck entry.
     - moderate
     - A column command less than eight phases after the previous one is a
       protocol error. It is passed on, not looked up, and counted. The SRAMs
       are then busy at most two cycles in four.
     - bench run decode, model overlay_pipe (lookups every cycle starve the clears)
   * - R7
     - ``rst_apb_n`` during a log read lost a record, because the read popped
       it and the reset abandoned the transfer.
     - moderate
     - Log reads have no side effect. A write to ``LOG_POP`` advances the
       read pointer.
     - bench run reset_apb
   * - R8
     - The Gray timestamp bits, bounded at one core period with clock latency
       ignored, could spread over more than one core cycle after tree skew.
       Two agreeing samples could then both hold a mixed value at ``ts_sync``
       or ``rst_ts_n``.
     - minor
     - The Gray bits and their running flag are bounded to 0.333 ns.
     - sign-off timing of that bound, bench runs reset_ts and timestamp
       (the cycle at which a count reaches a record, across ``ts_sync``
       loads and a timestamp reset; a zero-delay simulation cannot show a
       mixed sample itself)
   * - R9
     - The south SRAM row was drawn 39 um tall for macros 84 um tall, and
       120 um wide for 183 um of macros and channels.
     - serious
     - The row spans y 0 to 86 and x 72 to 190. Face-to-face pairs share
       their channels, 114.7 um in all. The SW block sits beside it.
     - floorplan check
   * - R10
     - The three west columns, each with its own channel, are 80 um wide,
       not 70.
     - serious
     - W1 and W2 face one channel and W3 has its own, 70.2 um in all.
     - floorplan check
   * - R11
     - An RVT tree from the south-west corner to the north-east port
       registers (432 um) estimated about 454 ps at SS, over 380 ps.
     - serious
     - SLVT buffers and clock gates, a trunk to the core centre and a
       four-way tree, budgeted at 330 ps at SS.
     - clock insertion script
   * - R12
     - A ``clk_phy`` lead of 40 ps made of tree delay scales with the corner
       (about 1.75 from FF to SS), so with skew it leaves the 60 ps offset
       window at one corner. Core-to-port hold then needed more than the
       300 um² budgeted.
     - serious
     - A lead of about 20 ps at SS (12 ps at FF). Hold budget 400 um² for
       core to port and 50 um² for the SRAM inputs.
     - clock insertion script, hold-area script
   * - R13
     - The standard-cell area was underestimated. 24,000 scan flops alone
       take 8,750 of the 13,500 um², which leaves 0.074 um² for each other
       cell.
     - moderate
     - The area is estimated unit by unit, the core is 221 um wide with its
       height set from the first synthesis, and the regions are drawn from
       it.
     - run record of the first synthesis, floorplan check

The review also worked through the command and read latencies, the
throughput of one burst every four cycles, the release order of the two
synchronizers of ``rst_core_n``, the shift-mode clocks, resets, clock gates
and lockup latches, the range match in three stages, the SRAM read window,
and the capacity of one flat level, and found them sound. IR drop could not be
computed from the plan, which gave no strap widths. The widths are now in the
specification, and the drop is computed on the first routed database.

Second review
=============

A second review of the plan found five further cases. Each held, and each is
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A read to rank 1 with rank 0 terminating has both ``cs_n`` low in its
       first cycle and rank 0's low in its second. With no rank rule the
       tracker could take rank 0 or queue two reads, and the second cycle,
       decoded as a command, could look like an ACT and overwrite an open
       row of rank 0.
     - serious
     - The target is the rank low in the first cycle and high in the second.
       A rank low in both is a non-target. Command length follows CA1, and a
       second cycle is never decoded. Zero or two targets are a protocol
       error.
     - model ddr5_bank, bench runs phase and decode
   * - S2
     - A clear of all overlay sets completed on APB at once while its walk of
       about 512 cycles ran on. A stuck fault allocated afterwards, in a set
       that the walk had not reached, was then erased, though software had
       issued no clear after it.
     - moderate
     - The access completes only when the walk ends. Each set clears when the
       walk reaches it, and a command that meets the walk may be ordered
       before or after that set's clear.
     - model overlay_pipe, bench run overlay
   * - S3
     - A read with C3:C2 other than 00 returns the beats of its burst in
       another order. With the order left out of the burst address, a stuck
       bit stored at beat 0 was forced onto another cell. With the order in
       the address, the lookup missed.
     - serious
     - Burst addresses and hashes exclude C3:C2. The order travels with the
       queue entry, and the rewrite maps logical beat b to arrival position
       b XOR 4 x C3:C2.
     - bench run phase, reference model
   * - S4
     - ``rst_apb_n`` cut off an access A that was still waiting in the core
       during the clear walk. The next access B raised the request again, and
       the late acknowledge of A completed B. B was reported done though never
       performed, and a read B returned A's data.
     - serious
     - The core side remembers a request that fell before its acknowledge,
       finishes or drops that access without acknowledging, and only then
       takes the next request. The slave raises a request only while the
       acknowledge is low.
     - bench run reset_apb
   * - S5
     - A range and a cell target flipping one bit, or two stuck targets with
       different values on one bit, had no stated outcome, so the rewrite,
       the overlay and the reference model could disagree.
     - moderate
     - Transient targets combine by OR. An existing stuck slot keeps its bits
       until cleared, and a target identical in width, beat and position
       takes no new slot. Forcing follows slot order, then the read's own
       targets.
     - bench run overlay, reference model

Changes after the reviews
=========================

Work on the RTL and the layout changed the plan in the places below. Each
change has its failing case and what covers it. Each was then reviewed on its
own (`Review of the changes`_).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With C2 and R4 feeding the ``clk_phy`` port registers directly and a
       multicycle of 2 for setup, any simulation without delays captures the
       new word at the T/4 edge. RTL and netlist then show commands in 2
       cycles and reads in 4, while the silicon, held apart by hold cells,
       gives 3 and 5, so the bench cannot check the silicon's latency.
     - serious
     - A latch open while ``clk_core`` is low stands in front of each of the
       712 port registers. The default relations give 1.25T, the multicycle
       is gone, and the closed latch keeps hold at the T/4 edge without hold
       cells.
     - bench run workload (latency figures 3 and 5), sign-off timing of the
       port paths
   * - C2
     - A two-cycle command with both ranks as target was counted as an error
       and left the tracker's banks unchanged, but each rank of the DIMM
       executes it, so the tracker's open rows drifted from the DIMM's.
     - moderate
     - Such a command is still an error and never looked up, but it opens or
       closes the bank in both ranks.
     - model ddr5_bank, bench run decode
   * - C3
     - At the planned 56 descriptors the placed design held 98,853 cells, 16%
       over the requirements' "about 85,000 cells as placed". The
       requirements call the count an estimate and accept 16 to 64
       descriptors, so this is a sizing choice within that range, not a
       fault.
     - moderate
     - 27 descriptors: 85,422 cells placed before the clock tree and repair
       (95,554 routed in r006), and a 220 um core at 62%.
     - runs r002 and r003


Review of the changes
=====================

The three changes made after the design reviews (C1 to C3 in `Changes after
the reviews`_) were reviewed against the Potto-MFI requirements and the plan,
and worked through on the design as it stood at commit bde7762, with the fixes
of 1283e99 and 445bc25 noted where they matter. Timing was read on the routed
database of run r006: its netlist and parasitics were timed at SS, TT and FF in
both modes with the project's own constraints, in sessions of one corner each.
The SS and TT sessions read the constraints of bde7762, the FF and offset
sessions the scheme of 1283e99 for chain 15 (then with 200 ps outside); the
latch paths do not depend on that difference. Simulation results are taken
from the sign-off run r008 (bench and gate-level logs of the same database),
and from two small runs of the review's own: the command model, and a directed
simulation of ``cmd_tracker``. Line numbers of the specification are those of
commit 445bc25, and those of the functional constraints are given with their
commit. Later runs are noted after each table.

Severities follow the design review: a serious fault gives wrong results or
misses a target in normal use, a moderate one does so in a less common sequence
or misstates the design, and a minor one is a margin, a figure or a wording.
"None" marks a concern that was checked and holds.


C1: core-to-port latch
----------------------

Each of the 712 core-to-port bits was traced from its C2 or R4 flop through its
latch to its ``clk_phy`` register in the routed netlist. Every latch D pin and
every register fed by a latch was timed at each corner: setup against the
latch's opening edge with the borrowing that the timer allows, hold at the
latch's closing edge, and the latch-to-register relation at 0.75T for setup and
at the T/4 edge for hold. All paths between ``clk_core`` and ``clk_phy`` were
listed by startpoint, the functional constraints were read for exceptions, and
the reasoning in their comment was compared with the reference on multicycle
paths between phase-shifted clocks. The clock arrivals at the latches were
compared for the rising and the falling edge. The scan chains, the resets, the
simulated latencies and the area were checked from the stitched chain list,
the RTL, the sign-off logs and the hold-area report.

The change holds. The latch gives the 1.25T capture that the requirements ask
for, the T/4 edge has 171 ps of hold slack at FF with no hold cell, and RTL and
netlist simulations show 3 and 5 cycles. The one serious finding, a scan port
timed against the wrong clock, was not part of C1 but made the only
non-latch path between the two clocks, and is already fixed in 1283e99.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 22 28

   * - ID
     - Finding
     - Severity
     - Disposition or fix
     - Evidence
   * - C1.1
     - Commit bde7762 timed every ``scan_in`` against the mean ``clk_core``
       arrival with 200 ps outside. Chain 15 holds the 1,424 ``clk_phy`` port
       registers, so ``scan_in[15]`` into the SI pin of
       ``u_sc1.u_host.wrdata[37]`` became a ``clk_core`` to ``clk_phy`` path
       captured at T/4, with the external delay alone longer than the window.
       It fails setup at every corner of the functional mode. The SI pin is
       unused in that mode, but the slack check and CI fail on it.
     - serious
     - Fixed in 1283e99, which times ``scan_in[15]`` and ``scan_out[15]``
       against ``clk_phy``. Timed with that scheme (200 ps) on r006:
       scan_in[15] +124.4 ps SS and +328.1 ps FF setup, +259.5 and +123.1 ps
       hold; scan_out[15] +415.8 and +476.9 ps setup, +106.1 and +52.3 ps
       hold. No change is needed beyond a check, see C1.2.
     - ``func.sdc`` 113-117 at bde7762. Re-timed r006: slack -499.8 ps SS,
       -362.1 ps TT, -283.2 ps FF (review timing at each corner). The record of 1283e99 gives -257.6 ps at SS on r009.
   * - C1.2
     - The functional constraints now name chain 15 as the ``clk_phy``
       chain. The stitching script puts the ``clk_phy`` registers on the last
       chain by construction, but no check ties the two, so a change in the
       stitching would mis-time the scan ports without a failure.
     - minor
     - Add to the project's floorplan check that chain 15 holds only
       ``clk_phy`` flops and every other chain none.
     - ``func.sdc`` 113-130 at 1283e99; ``flow/scan_stitch.tcl`` 107-120;
       ``scripts/check_floorplan.tcl`` 501-590 checks lengths, lockups and
       latches only.
   * - C1.3
     - Structure. 712 latches (686 DLLx1, one of them LVT, and 26 sized up to
       DLLx2 by repair), one per bit, clocked by ``clk_core`` and transparent
       while it is low. Their 712 Q pins reach only the port registers, 16 of
       them through the synchronous-reset gates of ``cs_n``, ``wrdata_en``
       and ``rddata_valid`` and 24 through repair buffers.
     - none
     - 
     - ``rtl/phase_latch.v`` 9-19, ``rtl/host_port.v`` 45-62,
       ``rtl/dimm_port.v`` 29-49; netlist counts of the review.
   * - C1.4
     - Setup. From the flop's launch at 0 to the latch's opening edge at T/2
       the worst slack is 78.3 ps at SS with no time borrowed (up to
       285.6 ps may be borrowed). From the opening edge to the ``clk_phy``
       capture at 1.25T the worst slack is 150.1 ps at SS. TT: 155.6 and
       265.0 ps. FF: 198.9 and 325.4 ps.
     - none
     - 
     - review timing at SS: R4 ``out_data[147]`` to its latch,
       data 507.7, required 586.1 ps, "actual time borrow 0.0";
       latch 102 to ``dimm_wrdata[70]``,
       844.3 against 994.4 ps.
   * - C1.5
     - Hold at the T/4 edge. The latch releases the new word only at T/2, so
       the worst latch-to-register hold slack is 195.9 ps at SS, 184.2 ps at
       TT and 171.2 ps at FF, against the 203 ps that a flop-to-flop transfer
       would have needed. No hold cell sits on these paths.
     - none
     - 
     - review timing at each corner; worst at FF
       ``u_sc1.u_dimm.u_command_latch.g_bit[19]`` to ``dimm_ca[15]``.
   * - C1.6
     - Hold at the latch's closing edge (C2 or R4 launch and latch closing on
       the same ``clk_core`` edge). Worst slack 55.0 ps at SS, 29.8 ps at TT
       and 15.2 ps at FF, with one hold cell (0.06 um²) on the 712 D pins.
       The C2 and R4 flops are placed beside their latches (one inverter),
       and at FF the latch's clock arrives 29.7 ps after the flop's. This is
       the thinnest margin of the change, and hold repair covers it.
     - none
     - 
     - review timing at FF: ``c2_wrdata[1]`` to latch 33, arrival
       217.2, required 202.0 ps (clock 168.0 and 197.7 ps, 8 ps uncertainty,
       5% derates).
   * - C1.7
     - What the timer does. It takes DLLx1 as a negative level-sensitive
       latch, checks D against the opening edge with borrowing up to the
       closing edge less setup, launches the latch-to-register path from the
       falling edge, and checks hold at D on the rising edge. No
       ``set_max_time_borrow`` is set, and none is needed.
     - none
     - 
     - Path headers "negative level-sensitive latch clocked by clk_core" and
       the borrowing table in the sign-off setup report at FF and in
       the review timing at SS.
   * - C1.8
     - Exceptions. The functional constraints hold no multicycle or false
       path between ``clk_core`` and ``clk_phy``. All 712 of their setup and
       hold endpoints start at the latches once C1.1 is fixed. The comment
       agrees with the reference on multicycle paths between phase-shifted
       clocks: where the capture clock lags the launch by a quarter period, a
       setup multiplier of 2 gives 1.25T for setup and T/4 for hold (the
       old plan). Where the capture edge comes before the launch edge in the
       period (here T/4 against the latch's T/2), the default relation is the
       right one. A multiplier of 2 on the latch path would move setup to
       2.25T and hold onto the 1.25T capturing edge.
     - none
     - 
     - ``constraints/func.sdc`` 69-74 (comment only) and 80-106 (``pclk``,
       ``clk_ts`` and reset bounds, each with its reason; the bound on
       ``rst_core_n`` also reaches the ``clk_phy`` reset synchronizer, a port
       path); review timing at FF, 712 endpoints, all from DLLx1
       or DLLx2.
   * - C1.9
     - The clock report pairs each latch with its register by the latch's
       rising-edge arrival, but the latch launches on the falling edge. At
       the 712 latch pairs the falling edge arrives 12.9 to 17.6 ps later
       than the rising one at SS (10.1 to 11.9 at TT, 7.8 to 9.0 at FF), so
       the true offset is lower than reported: 128.8 to 152.4 ps at SS
       against the 146.2 to 167.8 ps that the rising edge gives. It stays in
       the window of 106.7 to 226.7 ps with 22 ps to spare.
     - minor
     - For level-sensitive sinks that open low, take the falling-edge
       arrival less T/2 in ``crossing_pairs``, or report both edges.
     - ``scripts/clock_report.tcl`` 11-26 and 83-92 (``arrival_*_rise``);
       review clock arrivals at SS, TT and FF.
   * - C1.10
     - The transfer now uses the falling edge of ``clk_core``, which nothing
       used before. The constraints assume 50% duty, the requirements give no
       duty cycle, and the integration notes do not say that the falling edge
       matters. A late falling edge eats the 150.1 ps of latch-to-register
       setup at SS, and an early one the 171.2 ps of hold at FF, so about
       ±150 ps (a duty cycle of 28% to 72%) is tolerated.
     - minor
     - State in the integration notes and the specification's clocking
       section that ``clk_core``'s falling edge times the port latches, and
       the duty cycle that the block accepts.
     - ``doc/integration.rst`` 165-190; ``doc/specification.rst`` 302-321;
       ``constraints/func.sdc`` 4 (no ``-waveform``, so 50%).
   * - C1.11
     - Scan shift. The chains pass around the latches: the floorplan check
       fails a chain with a port latch on it, and chain 15 holds the 1,424
       port registers with no change of tree. The only two lockup latches
       are on chain 1, where it passes through the ``pclk`` and ``clk_ts``
       flops. With one test clock on every
       tree the latch paths keep the functional closing-edge hold (55.0 ps
       SS, 15.2 ps FF) and have 4.7 ns of setup and 5.0 ns of hold to the
       registers. The latches are not scan cells; no capture mode is
       required.
     - none
     - 
     - ``scripts/check_floorplan.tcl`` 525-527; the stitched chain list
       of r006; review timing of shift at SS and FF.
   * - C1.12
     - Reset. The latch has no reset. C2's ``cs_n`` and ``wrdata_en`` and
       R4's valid bits reset to idle, and the port registers' control bits
       reset from the ``clk_phy`` synchronizer, so the DIMM and host outputs
       stay idle whichever synchronizer releases first. The bench's core
       reset run passes on RTL and both netlists.
     - none
     - 
     - ``rtl/cmd_pipe.v`` 31-42, ``rtl/read_rewrite.v`` 303-306,
       ``rtl/host_port.v`` 56-62, ``rtl/dimm_port.v`` 41-49; sign-off
       ``gatesim/final/run.test=reset_core.*.log``.
   * - C1.13
     - Simulation without delays. The bench runs ``clk_phy`` T/4 after
       ``clk_core`` and checks every transfer at exactly 3 and 5 cycles. The
       RTL workload prints command 3, write 3 and read 5; the synthesized and
       the routed netlists pass all 40 runs each (10 runs from 4 starts) with
       the same figures. The latch opens on an edge on which no flop
       captures, so the gate-level race between a flop and a latch that opens
       on its edge does not arise.
     - none
     - 
     - ``tb/potto_mfi_tb.sv`` 2241-2249 and 594-595; sign-off
       ``bench/run.test=workload.log``, ``gatesim/synth`` and
       ``gatesim/final`` (40 BENCH PASS each).
   * - C1.14
     - Area and hold budget. The latches take 156.1 um² (686 x 0.2187 and
       26 x 0.2333), 1.03% of the 15,122 um² of cells. Hold cells on the
       core-to-port paths are 0.82 um² (14 HB1xp67 placed by repair as
       buffers, none for hold). The hold-budget table of the specification
       still gives 400 um² to ``clk_core`` to ``clk_phy``, while the measured
       pairs are ``clk_core`` to ``clk_core`` 317.35 um² (150 plus 50
       budgeted) and ``clk_phy`` to ``clk_phy`` 165.24 um² (about 30
       budgeted). The total, 553.88 um² (3.66%), is within 7%.
     - minor
     - Restate the per-pair budget from the measured run and give the freed
       400 um² to the pairs that use it.
     - ``doc/specification.rst`` 845-849 and 864-869; r006 hold-area report
       (``reports/func_ff/hold_area.rpt``).
   * - C1.15
     - The window table gives "T, then 0.75T" for C2 or R4 to the latch and
       the latch to the register, which reads as 1.75T. The two share 1.25T:
       T/2 to the opening edge, and any time borrowed after it comes off the
       0.75T that follows.
     - minor
     - Reword the row to "T/2 to the latch opening, and 0.75T from it, less
       any time borrowed; 1.25T in all".
     - ``doc/specification.rst`` 802-804.


C2: two-target commands
-----------------------

The RTL rule, the command model and the bench were compared with each other and
with the DIMM's behaviour. Each DRAM rank decodes its own ``cs_n``, so a
two-cycle command with both ranks low in the first cycle and high in the second
is executed by both, and the old rule (no bank change) let the tracker's open
rows drift. The command model was run again (193,118 states, no error, 51 s
on 4 threads), and its case ``murphi_bank_two_targets_unchanged`` was run and
fails as its first line expects, after ACT with both ranks and a second cycle
with both high. A directed simulation of ``cmd_tracker`` alone issued a
two-target ACT, reads of each rank, a two-target RDA and reads of each rank
again.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 22 28

   * - ID
     - Finding
     - Severity
     - Disposition or fix
     - Evidence
   * - C2.1
     - RTL. The target mask is ``~first_cs_n & second_cs_n``, a two-target
       command is a protocol error that is neither looked up nor queued, and
       the bank update selects by the mask, so ACT opens and RDA or WRA close
       the bank in both ranks, also with a spacing error. In the directed
       simulation the two-target ACT gave one error, reads of rank 0 and 1
       were then looked up at row 0x01235, the two-target RDA gave one error,
       and later reads of either rank were errors with a pass-through entry.
     - none
     - 
     - ``rtl/cmd_tracker.v`` 80, 137, 170, 193-195, 200-226; directed simulation of the review (cycles 11, 18, 25, 32, 39, 46).
   * - C2.2
     - Model. The DIMM and the tracker apply the command to every target rank
       in the same way, the cover "ACT with two target ranks" is hit 4,136
       times, and the case that leaves the banks unchanged fails on
       "tracker bank state equals the DRAM's".
     - none
     - 
     - ``model/murphi/ddr5_bank.m`` 228-244, 301, 311-324; the review's run of the model.
   * - C2.3
     - Bench coverage. The decode run had a two-target ACT followed by reads
       of that bank in each rank, and a two-target RD without
       auto-precharge, but no two-target RDA or WRA. The close in both ranks
       was therefore checked by the model and by the review's directed run,
       not by the bench on the RTL and netlists.
     - minor
     - Fixed in bf49358. The decode run opens two banks in both ranks and
       closes one with a two-target RDA from phase 0 and the other with a
       two-target WRA from phase 1, then reads each rank of both banks. The
       four reads must add four protocol errors, the RDA and WRA two more,
       and their bursts must pass unchanged on pass-through entries, with
       no stale entry, unmatched burst or record. A tracker that closes only
       rank 0 fails the run on the rank 1 reads.
     - ``tb/potto_mfi_tb.sv`` 1422, 1512-1517 and 1547-1592;
       ``model/potto_mfi_ref.sv`` 430-444;
       ``tests/cases/bench_two_target_close.patch``.


C3: 27 range descriptors
------------------------

The sizing runs, the outline run and the requirements' sizing rule were read
together, the per-descriptor cost was recomputed from the runs' own figures,
and the descriptor count was followed through the RTL, the bench, the register
map and the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 22 28

   * - ID
     - Finding
     - Severity
     - Disposition or fix
     - Evidence
   * - C3.1
     - The failing case given for C3 ("98,853 cells, 16% over the planned
       85,000") is not a failure under the requirements. They call the cell
       count an estimate, plan 56 descriptors and accept 16 to 64, and allow
       the count below its range only when trial synthesis exceeds about
       110,000 cells. At 56 synthesis gave 90,535 cells, the locked limit is
       170,000, and the specification's own estimate at 56 is about 91,000
       placed cells. 27 is inside the accepted range, so the change is a
       choice, but it removes 29 of 56 descriptors per subchannel to meet a
       figure that binds nothing. At about 474 placed cells a descriptor,
       going from 56 to 16 saves 19%, not the third that the requirements
       expected, so the excess at 56 comes from the other units.
     - moderate
     - A decision for the integrator: restore 56 (within every limit; about
       109,000 routed cells expected, 95,554 + 29 x 474, so the sign-off run
       time and memory must be checked), or keep 27 and record it in the
       design review, the specification's size section and the README as a
       choice within the accepted range, with its reason, not as a fault.
     - ``runs/r001_first_placement.rst`` (90,535 synthesized at 56);
       ``signoff/potto_mfi.limits.toml`` (cells = 170000);
       ``doc/specification.rst`` 416-418; ``doc/design_review.rst``, row C3.
   * - C3.2
     - The count was chosen by the placed count before the clock tree and
       hold repair (85,422), but the routed design holds 95,554 cells, 12%
       over 85,000. If the figure were a target, 27 would miss it too.
     - minor
     - Whatever C3.1 decides, state which stage's count the choice refers
       to.
     - ``runs/r003_outline.rst``; ``runs/r006_first_route.rst`` (SLVT line);
       ``README.md`` 36.
   * - C3.3
     - The sizing record says each descriptor costs about 385 placed cells.
       Its own table gives (98,853 - 84,618) / 30 = 474.5 from 26 to 56, and
       444.7 from 26 to 32.
     - minor
     - Correct the figure in the record.
     - ``runs/r002_sizing.rst``.
   * - C3.4
     - The interface specification, from which the bench is to be written,
       still says 56 descriptors, while the RTL default, the Makefile and the
       bench use 27 and return an error for descriptors 27 to 63.
     - moderate
     - Give the built value (27, or 56 after C3.1) in the interface
       specification, and say that descriptors at and above it are unmapped.
     - ``doc/interface.rst`` 447-448 and 1039-1041; ``rtl/potto_mfi.v`` 2;
       ``Makefile`` 3; ``tb/potto_mfi_bench.sv`` 5; ``rtl/subchannel.v``
       303.
   * - C3.5
     - The count is otherwise applied consistently: the top passes it down,
       the register map unmaps the rest, the outline was redrawn for it
       (220 x 220 um, 61.8%), and the range match keeps its three stages.
     - none
     - 
     - ``rtl/potto_mfi.v`` 117 and 149; ``runs/r003_outline.rst``.


What was not checked
--------------------

- The flow runs r009 to r011 were not examined by the review. Every timing figure above is from r006, routed under the
  constraints of commit d6590c9, so hold repair there had not seen the scan-port
  constraints of bde7762 or 1283e99. The fix of C1.1 was checked only by
  timing r006 with it.
- No simulation with delays was run. The 3 and 5 cycles of the silicon rest
  on the timing above, not on a timed simulation.
- The duty cycle of ``clk_core`` was not modelled, because the requirements
  give none (C1.10).
- The latches' behaviour in a capture cycle was not checked, because only the
  functional and shift modes are required.
- The bench and gate-level results were read from the sign-off run r008, not run
  again.
- A design at 56 descriptors was never routed, so its routed count and its
  sign-off time and memory are extrapolated (C3.1).


Disposition of the findings
---------------------------

- C1.1: fixed in 1283e99; runs r011 and later time the last chain's scan
  ports against ``clk_phy``, now with 100 ps outside.
- C1.2: the project's floorplan check fails when any chain but the last holds
  ``clk_phy`` flops or the last holds others (e560d11), and its case
  ``make scan_port_clock_case`` shows it failing.
- C1.9: the clock report takes the falling-edge arrival at the port latches
  (e560d11). Run r011 at SS gives 120.3 to 156.8 ps by it.
- C1.10: the specification's clocking section and the integration notes state
  that the falling edge of ``clk_core`` times the port latches, and the duty
  cycle that r006 tolerates.
- C1.14 and C1.15: the hold-cell budget by domain pair and the window row of
  the timing table are restated in the specification.
- C2.3: closed by the decode run (bf49358), which issues a two-target RDA and
  a two-target WRA and then reads each rank of their banks. The sign-off fault
  ``tests/cases/bench_two_target_close.patch`` keeps rank 1 open and must fail
  the bench.
- C3.1 and C3.2: 27 descriptors stay, as a choice within the accepted range
  that meets the placed count; the row C3 above says so and names the stage
  of each count.
- C3.3: the sizing record gives 474.5 placed cells a descriptor.
- C3.4: the interface specification gives 27 descriptors.


Review of the layout
====================

A reading of the routed database r013, its sign-off run r014, the flow and check scripts, the
specification and the layout picture found six further cases. Each is fixed at its cause, and
each has a run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The specification placed spare cells of about 0.5% of the cell area
       for metal-only changes, but no script placed any, so a fix after
       release had no gate to use.
     - moderate
     - A flow stage after stitching places 56 groups of twelve cells over the
       subchannels, the port bands and the SW block, inputs tied low and
       outputs open, off the scan chains (specification, Spare cells).
     - final check ``spare_cells``, runs r015 to r018
   * - L2
     - The tree stage priced every clock wire at the signal estimate of
       32.3 ohm/um, whatever the clock setting said, so a 117 um SRAM tap
       read 126 ps against 65 ps routed, and the SRAM clock leads spread from
       4 to 71 ps against the planned 30.
     - moderate
     - The tree stage estimates wires from the kit's extraction rules, whose
       clock-wire R and C per layer a fit to the routed parasitics confirms.
       An SRAM whose nearby nets cannot give its lead is tapped higher up.
     - runs r016, r017; clock check
   * - L3
     - The hold-cell report charged each cell to the clock pair of its worst
       functional path, so 4,945 cells needed by shift-mode SI hops showed
       as ``clk_core`` to ``clk_core`` and no budget row could be compared.
     - moderate
     - Each cell is charged to its functional pair and to the mode and
       endpoint kind that need it. The budget is drawn by those rows. The
       cause of the shift row, chains that changed clock-gate branch between
       neighbours, is fixed in the stitch.
     - final check ``hold_budget``, ``make hold_case``, runs r015, r016
   * - L4
     - Chain 1 ended on a timestamp flop, so in func a ``clk_ts`` path reached
       ``scan_out[1]``, timed against ``clk_core``. It stood as an unverified
       crossing with a constraint clause of its own.
     - minor
     - Every chain ends on a flop of the clock that its ports are timed
       against. The crossing entry and the clause are removed.
     - sign-off crossing check, floorplan check ``scan_chains``,
       ``make scan_port_clock_case``
   * - L5
     - The sign-off DRC deck ran on 106 of the die's 529 windows, a fifth.
     - minor
     - Three further draws of windows on the released layout, each with no
       violation.
     - run r020
   * - L6
     - The README picture showed the wires and hid the floorplan, so units,
       channels, port bands and the clock structure could not be seen.
     - minor
     - A picture with the wires hidden, macros named, cells coloured by unit
       and subchannel, pins by edge and the clock trunks drawn.
     - ``make floorplan_picture``, README


Review of the injection arm
===========================

The plan for the ``INJECT`` register of release 1.1 (interface, Arming, and
specification, Injection arm ECO) was reviewed before it was built, against
the requirements and those two documents only. The review worked the plan's
cases through and timed its paths on the kit's libraries. It found ten faults,
each fixed as below, and found sound the decode, the outcome of disarming and
re-arming around reads in flight, merges, forwarding and the clears, the
counters, each reset alone, the APB handshake and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The register bit ran 60 to 80 um to a gate on the output of
       ``cmd_lookup``, inside the lookup path. At SS that leg cost 150 to
       185 ps against 110.5 and 113.1 ps of slack.
     - serious
     - The bit gates the D input of ``cmd_lookup``, so it is sampled in
       cycle 2 and has a whole cycle to cross. The first layout with the gate
       on the output missed by 170 ps, as the review computed.
     - run r023, final check, sign-off timing
   * - A2
     - A write that is not armed might still merge and log, if some user of a
       write's lookup were not qualified by ``cmd_lookup``. Gating
       ``cmd_valid`` instead would drop a read's queue entry.
     - moderate
     - The gated signal is ``cmd_lookup`` alone, which qualifies every user
       of a lookup in reads and writes. ``cmd_valid`` is untouched.
     - bench run ``inject`` (write with a stuck hit while disarmed, no
       unmatched burst)
   * - A3
     - After scan shift the register holds shifted data, so the tester sees
       both bits as unknown and the captured ``cmd_lookup`` becomes unknown.
     - moderate
     - No fix: the spare flops have no scan input, and the register stays off
       the chains as the change asks. The loss is listed in the integration
       notes.
     - integration notes, Scan chains
   * - A4
     - A read of 0x008 relied on the 1.0 read data being 0 at that address,
       which 1.0 never needed, since it refused the read.
     - moderate
     - The bridge's global read data decode all three low address bits, and
       the 1.0 netlist is proved equal to that RTL. The ECO ORs the two bits
       in after that.
     - bench runs ``tables`` and ``inject`` (0x008 reads 0x3, 0x00C refused)
   * - A5
     - The four spare groups named near the bridge hold 24 two-input gates
       and inverters, and the plan needed 27 there.
     - moderate
     - The ECO stage takes every spare by query, nearest to its place, from
       any group. It took 45 cells from 12 groups.
     - run r023 (cell table)
   * - A6
     - The ECO database fails the 1.0 spare check, and the plan had no test
       patch, sign-off configuration or equivalence run.
     - moderate
     - The spare report counts the cells that the ECO lists as in use and
       checks the rest. The bench patch, the ECO's own configuration with its
       ``[frozen]`` table, and the equivalence of its netlist to the patched
       RTL are part of the change.
     - final check ``spare_cells`` on the ECO, sign-off of
       ``potto_mfi_eco1``
   * - A7
     - A write to ``INJECT`` taken just before a core reset could land after
       release if its strobe were not cleared by the reset.
     - moderate
     - The write strobe comes from ``local_ack``, which the core reset
       clears, through one register stage, and the reset holds for at least
       two edges, so the reset value wins.
     - bench run ``inject`` (each reset with ``INJECT`` at 0)
   * - A8
     - A spare flop behind a functional clock gate would miss its reset value.
     - moderate
     - The ECO stage stops unless each flop that it uses reaches
       ``clk_core`` through buffers and inverters alone.
     - ECO stage, run r023
   * - A9
     - "Software that never writes ``INJECT`` sees 1.0" was false for reads
       of 0x008, which 1.0 refuses.
     - minor
     - The interface says "never accesses" and that an access to 0x008 tells
       the releases apart.
     - bench run ``tables``
   * - A10
     - The overview, range descriptors and queue entries were not qualified by
       arming.
     - minor
     - Each now refers to looked-up commands or lists the disarmed read.
     - interface

From release 1.2 ``INJECT`` is part of the RTL, so rows A2, A5, A6 and A8,
which concern the spare cells of the metal-only change, are covered by the
runs of release 1.1 alone.


Review of the floorplan of release 1.2
======================================

The floorplan of release 1.2 (specification, Floorplan) was reviewed before it
was built, against the requirements, the original plan and the specification
only. The review recomputed the regions' areas, the macros' channels, the
port bands' tracks, the windows of sc1's paths round sc0's corner, the clock
tree's nodes over the moved SRAMs, the hold need at FF and the drop of the
supply mesh. It found the seven faults below, and found sound the region
boxes, the other channels, the port bands' track counts, sc1's command, write
and read windows, the core-to-port hold at FF, the SRAM read window, the
clock tree's reach round the SRAMs, the spare cells and the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The pins of sc1's slot way 0 (W3, facing east at x 70.19) faced the
       back of sc1's tag ways at x 74.02 for 39 of their 84 um, across
       3.83 um that the halos fill, so about 120 pins had no channel.
     - moderate
     - The tag ways stand side by side on the south edge, below W3, each
       facing east across 10 um. Facing W3 across a shared channel was
       tried first and made the placer crowd W3's pin face (run r028).
     - floorplan check ``macro_orientation``, which fails on the first
       floorplan (run r027); runs r030, r031
   * - F2
     - The specification said that rows narrower than 14 um beside a macro
       receive no tap cells, and every SRAM channel is 10 um wide, so the
       interface flops would have stood without taps.
     - moderate
     - The sentence was wrong for channels: each channel row starts and ends
       with a tap cell (1,368 taps in the W1 channel and 838 in sc0's cell
       channel on the floorplan of run r028). The specification now says so.
     - sign-off ``placement`` check (tap distance)
   * - F3
     - The figures of release 1.1's metal-only change rested on the database
       that the new floorplan replaces, and the ``INJECT`` wires from the
       bridge to both subchannels were not among the nets that may cross a
       region boundary.
     - moderate
     - Release 1.2 holds ``INJECT`` in its RTL, so its paths are placed, timed
       and repaired like any other, and the specification names its wires
       among the boundary crossings.
     - bench run ``inject``; sign-off ``slack``
   * - F4
     - The channel of sc0's cell-way pair was 9.97 um, under the 10 um that
       the specification asks.
     - minor
     - The second stack is placed from the first stack's real edge, which
       gives 10.02 um.
     - floorplan check ``macro_orientation``; run r031
   * - F5
     - The table of region areas counted overlapping halos twice, so sc0's
       free area read 10,240 um² where about 10,850 um² is free.
     - minor
     - Free area is measured as the rows inside each region's boxes.
     - run r031
   * - F6
     - The table of pins gave stretches of x 72 to 221 and y 0 to 221, while
       the pins of release 1.1 and the region boundaries split at x 151 and
       y 118.
     - minor
     - The table gives the stretches of the released pins.
     - abstract check; sign-off ``rebuilt`` (pin view)
   * - F7
     - The power grid and clock sections still gave the drop, the worst
       places and the SRAM clock leads of the previous floorplan, and the hold
       need of the SRAM inputs from the lead at SS.
     - minor
     - Those figures are measured again on the new layout.
     - runs r031 and r032



Review of the speed grades
==========================

The plan for a second speed grade (specification, Speed grades, and the
integration notes) was reviewed against the requirements, the original plan
and the specification only. The review recomputed every window of both grades,
the library and SRAM figures that the budgets use, the port-to-core and
core-to-port hold at the quarter-period edge, the port paths and sc1's long
wires, the SRAM access paths with their leads, the asynchronous bounds, the
reset release between ``clk_core`` and ``clk_phy``, the hold-cell budget per
domain pair and the counts in cycles (lookup depth, queue depth, read-latency
phases, column spacing, clear walk). It found them sound at both grades, and
found the three faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The integration notes left the chip 1.82% of VDD drop, against the
       block's 1.18% at 1.5 GHz, while the specification designs the block's
       grid for 2% and leaves 1% to the levels above. At 1.6 GHz the block
       draws more, about 1.26% by scaling, and a chip built to 1.82% would
       reach about 3.08%. The block's power at 1.6 GHz was not given.
     - serious
     - The split is stated once, 2% for the block and 1% for the chip, in
       both documents. The integration notes give the block's drop and power
       at both grades from the sign-off of each grade on one layout.
     - sign-off ``power`` and ``ir`` in both configurations (runs r040 and
       r041)
   * - S2
     - A duty-cycle error of ``clk_core`` moves the offset at the port latches
       picosecond for picosecond, as a static phase error does. With release
       1.2's offsets, 10.8 ps above the window at SS, the notes' accepted duty
       of 31% to 69% at 1.6 GHz lets the offset leave its window (at 53% duty
       the falling edge is 18.75 ps late, and the offset falls to 88.3 ps,
       under 96.25 ps). The accepted range also came from release 1.0's run
       r006.
     - minor
     - The integration notes give the PLL one limit for the phase of
       ``clk_phy`` and the falling edge of ``clk_core`` together, taken from
       the present layout's offsets at both grades, and keep the timing
       margins of the latches apart from it.
     - project's clock check per grade at SS, TT and FF (run r039)
   * - S3
     - Release 1.2's worst path at 1.6 GHz was the enable of sc1's overlay
       write-back clock gate (-19.5 ps in run r038), which loses the tree
       below its gate. Synthesis times it with ideal clocks and sees about
       560 ps, so aiming synthesis at 1.6 GHz alone does not reach it, and
       the threshold recovery never slowed it.
     - minor
     - Every repair stage behind the tree times both grades, so the enable
       is repaired with the tree in place at 1.6 GHz. Held until then as a
       reason for an RTL change at the cause if the flow cannot close it.
     - final reports by class (``setup_classes.rpt``) and sign-off ``slack``
       at 1.6 GHz (runs r039 and r041)


Review of the core reset crossing
=================================

The APB crossing at a core reset was changed for release 1.4: a reset notice
that the slave must echo, an acknowledge that survives a core reset, and a
control write whose target lands across one (specification, Clocking). The
change was reviewed against the requirements, the interface (APB access,
Resets) and the RTL of the crossing only. The review worked cases edge by edge
in zero-delay simulation, with transport delays added inside the crossing
bounds where a case depends on them, and by reasoning where it depends on
reset-tree skew or metastability. It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A VALUE or MASK write whose core reset falls between the cycle in
       which the subchannel answers and the one in which the bridge
       registers the acknowledge. The value lands, the acknowledge is
       dropped, and the access is refused with the new value in place.
     - moderate
     - The acknowledge takes an answer registered at the reset's first
       edge, and holds it until the request falls.
     - bench run reset_core, fault patch ``bridge_ack_at_reset_edge``
   * - K2
     - A CONTROL write answered just before a core reset. Its target lands
       two cycles after its enable, and the reset cancelled it, so the write
       completed without error and the old target stayed.
     - minor
     - The two steps of the target write have no reset.
     - bench run reset_core, fault patch ``range_target_write_reset``
   * - K3
     - Two pulses about 27 ns apart, the second across the pclk edge at
       which the slave echoes the first one's notice and samples an
       access's setup phase. The slave only held the access for that edge,
       the second pulse made no notice of its own, and the access was
       served although ``rst_core_n`` was low at its setup phase.
     - moderate
     - The slave refuses an access that it would pass to the core side at a
       notice edge.
     - bench run reset_core, fault patch ``apb_notice_start_deferred``
   * - K4
     - In a four-state simulation with the core reset released before the
       APB reset was applied, the epoch took the unknown echo and kept it,
       so ``apb_pready`` and ``apb_pslverr`` stayed unknown.
     - moderate
     - The APB reset, synchronized into ``clk_core``, clears the epoch while
       it clears the echo. The core side of the handshake still takes
       unknown state from a request that the APB reset has not yet cleared,
       so a four-state simulation must apply ``rst_apb_n`` before or while
       ``rst_core_n`` is released (integration notes, Resets).
     - four-state reset check in the orders together and APB first, with
       the bad case ``epoch_no_apb_clear``
   * - K5
     - The bound of 10 ns from ``clk_core`` into ``pclk`` let the acknowledge
       and the notice arrive in either order, and the notice later than the
       five pclk edges that the interface gives.
     - moderate
     - The acknowledge, core-alive flag and notice are bounded to half a
       core period into their synchronizers.
     - sign-off ``slack`` at both grades
   * - K6
     - The notice of a first pulse refused an access that was in progress
       at a second assertion at the third pclk edge after it, earlier than
       the interface's fourth.
     - minor
     - The interface counts such a refusal from the earlier assertion.
     - bench run reset_core
   * - K7
     - With K1's fix, the acknowledge, the core-alive flag and the notice
       left the core at the same edge. A pclk edge that catches the notice
       and misses the acknowledge refuses an access that was answered.
     - minor
     - The notice and the fall of ``core_alive`` take the core reset two
       edges late, so any answer leads them by two core cycles, and K5
       keeps the lead across the crossing.
     - by reasoning and the review's simulation with a skewed
       acknowledge; the bench has no delays
   * - K8
     - A core reset that reaches the descriptor-write flop and the
       answer flop at different clock edges writes a value without an
       answer, or answers a write that does not land.
     - minor
     - A descriptor write is answered by the flop that enables it.
     - by reasoning; the bench has no reset-tree skew
