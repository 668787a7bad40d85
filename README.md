# Potto-MFI

Potto-MFI is the digital core of a DDR5 fault-injection interposer. It sits between a server's
memory controller and one RDIMM, passes commands and write data through unchanged in exactly three
cycles, and corrupts read data on its way back to the host in exactly five, according to fault
descriptors that software loads over APB3: masked range descriptors, a four-way hashed cell table
and a sticky overlay that forces stuck faults on every later read. Every injection is logged with
a timestamp, and software arms each subchannel with one register, `INJECT`. It is one flat block
in ASAP7 with 18 SRAMs and about 85,000 cells, and one layout serves two speed grades: 1.5 GHz
for DDR5-6000 and 1.6 GHz for DDR5-6400.

![floorplan of the routed block: sc0 logic cyan, sc1 logic orange, shared units magenta, port registers green and yellow, clock trunks red, pins by edge](runs/layout.png)

| release | commit | run records | rebuilt by |
|---|---|---|---|
| 1.4 | 9d94d22 | r043 and r044 (layouts of the repairs), r045 (layout), r046 and r047 (whole sign-off of each grade with the record) | `make THREADS=8 SIGNOFF_JOBS=8 signoff` at that commit |
| 1.3 | 8b4c015 | r038 (release 1.2 at 1.6 GHz), r039 (layout), r040 and r041 (whole sign-off of each grade with the record), r042 (release run of that commit) | `make THREADS=8 SIGNOFF_JOBS=8 release` at that commit |
| 1.2 | a68c35d | r034 and r035 (layout), r036 (whole sign-off with the record), r037 (release run of that commit) | `make THREADS=8 SIGNOFF_JOBS=7 release` at that commit |
| 1.1 | f890b90 | r023 (the ECO on the 1.0 database), r024 (its whole sign-off with the record), r025 (release run) | the same command at that commit, which builds 1.0 and the ECO on it |
| 1.0 | ddaa6c8 | r019 (whole sign-off with the record), r021 (release run) | `make THREADS=8 release` at that commit |

Each release is the commit of main given in this table, and where tags carry it is also tagged
(`v1.0` to `v1.4`). Releases 1.0 to 1.3 are rebuilt from their own commits, in a fresh clone
with an empty build folder; main no longer builds their databases. No earlier ECO or metal change
stands in the tree: each release's layout is built whole by its own flow.

## Status

Release 1.4 (9d94d22, tagged `v1.4`) is signed off at both grades: the whole sign-off of
r045's layout gave SIGNOFF PASS at 1.5 GHz (r046: setup +45.4 ps, hold +6.4 ps, 194.66 mW) and
at 1.6 GHz (r047: setup +14.1 ps, hold +6.4 ps, 202.68 mW), with every goal met and the project's own
checks passing. `signoff/pending` is empty. CI passed on a fresh clone of 2436743, the commit that
records those runs, in 1,821 s (12 of 12 steps), and rebuilt the same DEF (md5 86fc9663). No
release run at the release bars was made for 1.4.

Release 1.4 repairs four faults of release 1.3's RTL and adds one missing check, and lays the
block out again from synthesis with the floorplan, pins, grid and tree of release 1.3:

- The APB crossing learns of every core reset, however short, through a notice that the slave
  must echo. An access in progress at a core reset completes with the core side's answer if
  that came first and is otherwise refused with no effect, and an access made during the pulse
  is refused (interface, APB access and Resets). A review of the change found eight cases, each
  mended and covered (design review, Review of the core reset crossing).
- A write's record counts only stuck range and cell hits.
- The cell-table staging register resets to 0.
- Queue entries are matched against the `READ_LATENCY` of the moment.
- The final check holds the final database's SLVT share to 28%.

The testbench has a test of each fault that fails on release 1.3's RTL, and eleven fault patches,
each caught by the bench in sign-off. The interface now states what the design does where it
was silent or wrong (APB outputs in an APB reset, ignored CA5, overlay clears, the accesses that
wait for the clear walk, the log order, meeting windows for bursts, and stopped clocks).

The RTL was frozen at commit 5e0cf9d. Release 1.2 folded in release 1.1's change, whose reasons
are the design review's rows A1 to A10, and release 1.4's changes each have a failing test. The
outline at freeze, 220.0 x 220.05 um at 62.1%, is derived in the specification (Size estimate,
Outline at RTL freeze). After freeze, an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Flow figures come from r045, the database that the committed flow builds; sign-off figures come
from r046 (1.5 GHz) and r047 (1.6 GHz), the whole sign-off runs on that database.

| target (Potto-MFI requirements) | limit | DDR5-6000, 1.5 GHz | DDR5-6400, 1.6 GHz | run |
|---|---|---|---|---|
| clock | 666.7 ps and 625 ps | met: sign-off setup +45.4 ps, 39 of 39 items; flow +46.4 ps | met: sign-off setup +14.1 ps, 39 of 39 items; flow +15.0 ps | r045, r046, r047 |
| hold at SS, TT, FF, both modes | no negative slack | +6.4 ps (func FF) in sign-off | +6.4 ps in sign-off | r046, r047 |
| throughput | 1 BL16 burst per subchannel in 4 cycles | 4.00 cycles per burst | the same, counted in cycles | bench run workload, r046, r047 |
| read latency, PHY to PHY | at most 5 cycles | 5 (3.333 ns) | 5 (3.125 ns) | bench run workload |
| command and write-data latency | at most 3, equal | 3 and 3 | 3 and 3 | bench run workload |
| clk_core, clk_phy insertion from the pin | at most 380 ps | 322.8 and 288.6 ps at SS | the same tree | r045 |
| skew within each tree | at most 60 ps | 30.3 ps (clk_core, SS), 9.9 ps (clk_phy, SS) | the same tree | r045 |
| crossing offset | T/4 within 60 ps | 125.1 to 166.3 ps (window 106.7 to 226.7) | 114.7 to 155.9 ps (window 96.25 to 216.25) | r045 |
| hold buffers and delay cells | under 7% of cell area | 2.42% (367.97 um2), every budget row met | the same cells, every budget row met | r045 |
| SLVT cells | at most 28% | 6.31% in the final database (final check) | the same cells | r045 |
| static IR drop per rail | within 3% at 4 mW per SRAM | 1.04% VDD, 1.02% VSS (workload power) | 1.10% VDD, 1.09% VSS | r046, r047 |
| workload power | reported | 194.66 mW | 202.68 mW | r046, r047 |
| utilization | 62% | 62.3% placed and stitched | | r045 |
| aspect ratio | 1.0 to 1.25 | 1.0002 (220.0 x 220.05 um core) | | r045 |
| outline at RTL freeze (die area) | 49,500 to 50,000 um2 | 49,748.2 um2 | | r046 |
| pin sides | host north, DIMM east, APB, timestamp and clocks south-west | as required (floorplan check), pins of release 1.2 | | r045 |
| signal layers | M1 to M7 | M2 to M7 | | r046 |
| placed cells | about 85,000 | 85,422 placed at 27 range descriptors (a choice within the accepted 16 to 64) in r003, 94,189 after clock tree, repair and 672 spare cells | | r003, r046 |
| SRAMs | 18 | 18 | | r045 |
| router violations | none | 0, and no global-route overflow | | r045 |
| bench coverage | 90% of lines and branches | 100% of lines, 99.65% of branches | | r046 |
| mutants caught | all | 100% of mutants, and 100% in control logic; all 11 fault patches caught | | r046 |

Release 1.4's goals, against release 1.3's sign-off record (r040, r041):

| goal | release 1.3 | release 1.4 | met | run |
|---|---|---|---|---|
| setup slack at SS, 1.5 GHz and 1.6 GHz (sign-off) | +41.1 ps, +9.8 ps | +45.4 ps, +14.1 ps | yes (at least 0) | r046, r047 |
| hold slack, both grades (sign-off) | +6.3 ps and +6.3 ps | +6.4 ps and +6.4 ps | yes (at least 0) | r046, r047 |
| workload power at 1.5 GHz | 194.49 mW | 194.66 mW | yes (at most 198.38) | r046 |
| workload power at 1.6 GHz | 202.50 mW | 202.68 mW | yes (at most 206.55) | r047 |
| wire length | 947,259 um | 943,952 um | reported | r046 |
| pins and outline | 1,552 pins, 221.724 x 224.37 um | the same, pin view unchanged | yes | r045 |

Release 1.3's own goals against release 1.2 belonged to that release; their outcome stays in its
records (r039 to r041).

The committed flow takes the design from RTL to GDS and the hand-off views in about 20 minutes on
8 threads (r045): no router violation, no overflow, setup and hold met at SS, TT and FF in three
modes (each grade's functional mode and shift), and the clock targets met with margin. Each
subchannel's logic stands in its own region: sc0 in the north-east corner beside its SRAMs, sc1
in an L round it from its host pins to its DIMM pins, and the shared units by the south-west
pins. At SS every SRAM clock leads its registers by 14.4 to 34.2 ps. 672 spare cells stand over
the subchannels, the port bands and the south-west block for metal-only changes. The text views
for integration are in `views/`, with the functional constraints of each grade, and the sign-off
compares them with a fresh build; the LEF and the pin order are those of release 1.1.

The RTL, the testbench and the protocol models are complete at full size. The bench passes its
twelve runs on the RTL and on both netlists. The two Murphi models (`make model`) find no error,
and each of their 13 planted faults is found. The routed netlist proves equal to the RTL.

Known weaknesses, each also in the documents:

- The 1.6 GHz setup margin is thin: +14.1 ps in sign-off (r047) against the flow's +15.0 ps,
  which is where the threshold recovery stops. The worst path is sc1's host write-data hop from
  its port register to C1, as at 1.5 GHz (+45.4 ps, r046): sc1's command, write and read buses
  still run round sc0's corner in an L.
- The port budgets follow a reference register at the clock's mean arrival, and the layout tool's
  session of several modes and corners picks another one than a session of one scene does. On
  r044's database a scan output read +2.1 ps in the ECO's session and -14.5 ps in the final
  report, so the ECO repairs the scan ports against 30 ps more external delay (r045). Shift-mode
  hold at FF reads +5.9 ps in the final report and +6.8 ps in sign-off (r045, r046).
- A four-state simulation needs `rst_apb_n` asserted, with `pclk` running, before or while
  `rst_core_n` is released at power-up; released first, the core side of the APB handshake keeps
  unknown state from the slave's unreset request until the next core reset. The reset check runs
  the two orders that hold (integration notes, Resets).
- Two cases of the core reset crossing, an acknowledge that reaches the slave later than the
  notice and a reset that reaches two flops of one write at different edges, are closed by
  design (the notice two edges behind any answer, half-period bounds into `pclk`, and descriptor
  writes answered by their own enable flop) and shown by reasoning; the zero-delay bench cannot
  make them (design review, K7 and K8).
- The clock tree's last level is LVT and the rest of the tree SLVT (r035, r039); the leaves'
  extra delay at the faster corners comes off the SRAM clock leads, and timing into and out of
  every SRAM is met all the same.
- The constraints bound the one scan hop between the local trees that the committed chains make
  (`pclk` to `clk_ts` on chain 0). A stitch that began a chain on a `clk_ts` flop would leave
  `scan_in` to that flop's SI pin unbounded in func, as a scratch layout showed (r029); the final
  check would then fail on its slack.
- The placer's result moves far with small changes of the floorplan: two tag ways a few microns
  apart, or facing another way, took the global route from 1.21 to 1.41 million um (r028, r030).
  The committed floorplan is the best of those tried, not a proven optimum.
- A zero-delay simulation cannot show a mixed timestamp sample; the bound of half a core period
  on the Gray bits is held by sign-off timing, and the bench checks only the cycle at which a count arrives.
- SRAM timing and power rest on typical-only views and are estimates; the sign-off command
  counts each SRAM at its Liberty power plus 4 mW for the drop, where the requirements say 4 mW.
- The sign-off DRC deck runs on a fifth of the die's windows in each draw; the draws of r019,
  r020, r032, r036, r040, r041, r046 and r047 found no violation, but the command does not say how far they overlap.
- The kit has no LVS deck with devices; LVS traces the metal to every pin. The SRAMs have no
  layout in the kit, so the GDS holds them as empty cells.
- The Liberty views are about 4 MB each and are built, not committed.
- The bench does not test an `INJECT` write that meets the clear walk or is cut short by
  `rst_apb_n`, and tests a stuck hit against a disarm only on a quiet bus. Its check that one
  edge switches both subchannels catches a split only when a pair of reads falls on the
  switching cycle.

## Building and testing

The machine's tools must be on the path, with `FLOW_HOME` set to the flow scripts' folder, whose
`platforms/asap7` holds the kit's views, and `PYTHON_EXE` to a Python that has the `klayout`
module, for the GDS merge. Results go to `build/`, which may be a link to a cache
folder. The thread count is `THREADS` (8); the layout repeats exactly only at the same count. The
sizing parameter is `RANGE_DESCRIPTORS` (27).

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's bench, coverage and mutant checks beside the flow at full size to GDS, the early constraint check on the stitched placement with its spare cells, then the floorplan, final, shift, reset and equivalence checks, closing with a count and the wall time |
| `make sim`, `make sim_verilator` | the twelve bench runs in the simulator, or in Verilator as sign-off runs them |
| `make place`, `make route`, `make final` | the layout up to each stage, each restarting from the stage whose inputs changed |
| `make views`, `make gds` | the hand-off views of the final database in `build/flow/views`, and the GDS |
| `make update_views` | copies the text views to `views/` for committing |
| `make abstract_check` | the built LEF's size and pins against release 1.1's (`tests/cases/abstract_release_1.1.tsv`) |
| `make placement_report`, `make placement_compare BASE_DB=...` | each unit against its region, the distances along the data flow and to the SRAMs, and the repair and clock cells and wire, for the final database and, side by side, for another |
| `make floorplan_picture` | the floorplan picture of the routed block (needs ImageMagick) |
| `make signoff` | the layout from the committed files, the whole sign-off run of each grade, one after the other, and the project's own checks; with `SIGNOFF_FLAGS=--record` the run writes its figures to `runs/signoff.csv` |
| `make release` | the same at the sign-off's release bars, which compare the figures with `runs/signoff.csv`; start it in an empty build folder; `SIGNOFF_JOBS` (4) sets the sign-off command's parallel jobs |
| `make model` | the two Murphi models (outside CI; needs `rumur` from Debian) |
| `make final_check_case`, `hold_case`, `clock_case`, `floorplan_check_case`, `scan_port_clock_case`, `shift_sim_case`, `reset_xcheck_case`, `equiv_case`, `abstract_case`, `bench_case`, `share_cases` | each of the project's own checks run on a bad input, where it must fail |

A first run from a fresh clone: `make sim` runs the bench (under a minute), `make final` lays
out the block (about 20 minutes on this machine in r045), and `signoff run
signoff/potto_mfi.toml --only lock,design` checks the configuration and the sources in a minute.
The whole sign-off takes about 50 minutes a grade on top of the layout (r046).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and four tools for
synthesis, place and route, simulation and equivalence; `tools/README.rst` names them with their
versions and the step that each runs. OpenROAD and KLayout draw the pictures and merge the GDS,
Verilator runs the bench as sign-off does, ImageMagick shrinks the pictures, and Rumur checks the
protocol models.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, complete enough to verify from
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review findings and what covers each, those of the injection
  arm and of release 1.2's floorplan included
- `doc/models.rst`: the protocol models
- `views/`: the committed text views for integration
- `runs/`: the run table and a record of each run that decided something
