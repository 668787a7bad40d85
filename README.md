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
| 1.5 | f9ca55e | r048 (layout of a first repair, stopped at the bench), r049 (layout), r050 and r051 (whole sign-off of each grade with the record) | `make THREADS=8 SIGNOFF_JOBS=8 signoff` at that commit |
| 1.4 | 9d94d22 | r043 and r044 (layouts of the repairs), r045 (layout), r046 and r047 (whole sign-off of each grade with the record) | `make THREADS=8 SIGNOFF_JOBS=8 signoff` at that commit |
| 1.3 | 8b4c015 | r038 (release 1.2 at 1.6 GHz), r039 (layout), r040 and r041 (whole sign-off of each grade with the record), r042 (release run of that commit) | `make THREADS=8 SIGNOFF_JOBS=8 release` at that commit |
| 1.2 | a68c35d | r034 and r035 (layout), r036 (whole sign-off with the record), r037 (release run of that commit) | `make THREADS=8 SIGNOFF_JOBS=7 release` at that commit |
| 1.1 | f890b90 | r023 (the ECO on the 1.0 database), r024 (its whole sign-off with the record), r025 (release run) | the same command at that commit, which builds 1.0 and the ECO on it |
| 1.0 | ddaa6c8 | r019 (whole sign-off with the record), r021 (release run) | `make THREADS=8 release` at that commit |

Each release is the commit of main given in this table, and where tags carry it is also tagged
(`v1.0` to `v1.5`). Releases 1.0 to 1.4 are rebuilt from their own commits, in a fresh clone
with an empty build folder; main no longer builds their databases. No earlier ECO or metal change
stands in the tree: each release's layout is built whole by its own flow.

## Status

Release 1.5 (f9ca55e, tagged `v1.5`) is signed off at both grades: the whole sign-off of r049's
layout gave SIGNOFF PASS at 1.5 GHz (r050: setup +40.2 ps, hold +7.7 ps, 196.50 mW) and at
1.6 GHz (r051: setup +9.0 ps, hold +7.7 ps, 204.64 mW), with every goal met and the project's own
checks passing. `signoff/pending` is empty. CI passed on a fresh clone of f9ca55e with an empty
`HOME` in 3,648 s (12 of 12 steps, beside the 1.6 GHz sign-off on the same machine), and rebuilt
the same DEF (md5 4e7f0142). No release run at the release bars was made for 1.5.

Release 1.5 changes one thing in the RTL. When `READ_LATENCY` is lowered with reads in flight,
several fault-queue entries pass their windows at once, and they now leave the queue together, so
a burst in its own window under the new value meets its entry at the head (interface, Fault
queue and read matching). Release 1.4 dropped at most one passed entry every two core cycles,
and such a burst passed without its target and counted as unmatched. The queue run of the
testbench lowers `READ_LATENCY` from 82 to 34 under eight reads in flight and fails on release
1.4's RTL, and a twelfth fault patch, which drops passed entries one at a time, is caught by the
bench in sign-off. The block was laid out again from synthesis with the floorplan, pins, grid and
tree of release 1.4. The interface also now says which accesses set up just after a short core
reset are refused and which are served after it (interface, APB access and Resets).

The RTL was frozen at commit 5e0cf9d. Release 1.2 folded in release 1.1's change, whose reasons
are the design review's rows A1 to A10, and the changes of releases 1.4 and 1.5 each have a
failing test. The
outline at freeze, 220.0 x 220.05 um at 62.1%, is derived in the specification (Size estimate,
Outline at RTL freeze). After freeze, an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Flow figures come from r049, the database that the committed flow builds; sign-off figures come
from r050 (1.5 GHz) and r051 (1.6 GHz), the whole sign-off runs on that database.

| target (Potto-MFI requirements) | limit | DDR5-6000, 1.5 GHz | DDR5-6400, 1.6 GHz | run |
|---|---|---|---|---|
| clock | 666.7 ps and 625 ps | met: sign-off setup +40.2 ps, 39 of 39 items; flow +37.6 ps | met: sign-off setup +9.0 ps, 39 of 39 items; flow +7.3 ps | r049, r050, r051 |
| hold at SS, TT, FF, both modes | no negative slack | +7.7 ps (func FF) in sign-off | +7.7 ps in sign-off | r050, r051 |
| throughput | 1 BL16 burst per subchannel in 4 cycles | 4.00 cycles per burst | the same, counted in cycles | bench run workload, r050, r051 |
| read latency, PHY to PHY | at most 5 cycles | 5 (3.333 ns) | 5 (3.125 ns) | bench run workload |
| command and write-data latency | at most 3, equal | 3 and 3 | 3 and 3 | bench run workload |
| clk_core, clk_phy insertion from the pin | at most 380 ps | 314.2 and 282.1 ps at SS | the same tree | r049 |
| skew within each tree | at most 60 ps | 25.4 ps (clk_core, SS), 9.6 ps (clk_phy, SS) | the same tree | r049 |
| crossing offset | T/4 within 60 ps | 128.6 to 161.8 ps (window 106.7 to 226.7) | 118.2 to 151.4 ps (window 96.25 to 216.25) | r049 |
| hold buffers and delay cells | under 7% of cell area | 2.54% (393.09 um2), every budget row met | the same cells, every budget row met | r049 |
| SLVT cells | at most 28% | 7.36% in the final database (final check) | the same cells | r049 |
| static IR drop per rail | within 3% at 4 mW per SRAM | 0.98% VDD, 1.06% VSS (workload power) | 1.02% VDD, 1.13% VSS | r050, r051 |
| workload power | reported | 196.50 mW | 204.64 mW | r050, r051 |
| utilization | 62% | 62.9% placed and stitched (floorplan check) | | r049 |
| aspect ratio | 1.0 to 1.25 | 1.0002 (220.0 x 220.05 um core) | | r049 |
| outline at RTL freeze (die area) | 49,500 to 50,000 um2 | 49,748.2 um2 | | r050 |
| pin sides | host north, DIMM east, APB, timestamp and clocks south-west | as required (floorplan check), pins of release 1.2 | | r049 |
| signal layers | M1 to M7 | M2 to M7 | | r050 |
| placed cells | about 85,000 | 85,422 placed at 27 range descriptors (a choice within the accepted 16 to 64) in r003, 97,748 after clock tree, repair and 672 spare cells | | r003, r049 |
| SRAMs | 18 | 18 | | r049 |
| router violations | none | 0, and no global-route overflow | | r049 |
| bench coverage | 90% of lines and branches | 100% of lines, 99.31% of branches | | r050 |
| mutants caught | all | 100% of mutants, and 95% in control logic (one survivor, see below); all 12 fault patches caught | | r050 |

Release 1.5's goals, against release 1.4's sign-off record (r046, r047):

| goal | release 1.4 | release 1.5 | met | run |
|---|---|---|---|---|
| setup slack at SS, 1.5 GHz and 1.6 GHz (sign-off) | +45.4 ps, +14.1 ps | +40.2 ps, +9.0 ps | yes (at least 0) | r050, r051 |
| hold slack, both grades (sign-off) | +6.4 ps and +6.4 ps | +7.7 ps and +7.7 ps | yes (at least 0) | r050, r051 |
| workload power at 1.5 GHz | 194.66 mW | 196.50 mW | yes (at most 198.55) | r050 |
| workload power at 1.6 GHz | 202.68 mW | 204.64 mW | yes (at most 206.73) | r051 |
| wire length | 943,952 um | 976,407 um | reported | r050 |
| pins and outline | 1,552 pins, 221.724 x 224.37 um | the same, pin view unchanged | yes | r049 |

Release 1.4's own goals against release 1.3 belonged to that release; their outcome stays in its
records (r045 to r047).

The committed flow takes the design from RTL to GDS and the hand-off views in 20 to 60 minutes on
8 threads, by the machine's load (r045, r049): no router violation, no overflow, setup and hold
met at SS, TT and FF in three modes (each grade's functional mode and shift), and the clock
targets met with margin. Each
subchannel's logic stands in its own region: sc0 in the north-east corner beside its SRAMs, sc1
in an L round it from its host pins to its DIMM pins, and the shared units by the south-west
pins. At SS every SRAM clock leads its registers by 21.5 to 32.4 ps (r049). 672 spare cells stand over
the subchannels, the port bands and the south-west block for metal-only changes. The text views
for integration are in `views/`, with the functional constraints of each grade, and the sign-off
compares them with a fresh build; the LEF and the pin order are those of release 1.1.

The RTL, the testbench and the protocol models are complete at full size. The bench passes its
twelve runs on the RTL and on both netlists. The two Murphi models (`make model`) find no error,
and each of their 13 planted faults is found. The routed netlist proves equal to the RTL.

Known weaknesses, each also in the documents:

- The 1.6 GHz setup margin is thin: +9.0 ps in sign-off (r051), on sc1's host write-data hop
  from its port register to C1, the worst path at 1.5 GHz too (+40.2 ps, r050): sc1's command,
  write and read buses still run round sc0's corner in an L. The flow reads that hop at +15.0 ps,
  where the threshold recovery stops, and reads its worst path, sc1's host read-data output bit
  97 with three hold buffers on it, at +7.3 ps, where sign-off reads +28.4 ps (r049). Repair and hold cells move between placements of
  nearly the same netlist: r048, on the first version of release 1.5's repair, read +5.7 ps at
  1.6 GHz on a host input and missed the PHY-input hold-cell budget row by 8.5 um2.
- The fault queue's full guard cannot act with `READ_LATENCY` in range, so the sign-off's mutant
  that disables it (control mutant 105) survives the bench, and no test of the interface can
  catch it. The saturation of `STALE_ENTRIES` and of `LOG_DROPPED` is not reached by the bench
  (the two branches that coverage misses, r050).
- The queue run's test of a lowered `READ_LATENCY` judges a burst that either value rewrites by
  the counters alone, and takes the write's meeting window from the bench's marks of the access
  with about a core cycle of slack at each end.
- `make sim` passes `BENCH_SEED` to the simulator but not to the bench, whose stimulus seed
  (`+seed`) stays 1, and it fails when `BENCH_RUNS` leaves out the workload run, whose figures it
  requires. Other seeds of the queue and reset_core runs, at both grades, were run by hand and
  passed.
- The port budgets follow a reference register at the clock's mean arrival, and the layout tool's
  session of several modes and corners picks another one than a session of one scene does. On
  r044's database a scan output read +2.1 ps in the ECO's session and -14.5 ps in the final
  report, so the ECO repairs the scan ports against 30 ps more external delay (r045). Shift-mode
  hold at FF reads +6.5 ps in the final report and +8.3 ps in sign-off (r049, r050).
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
  r020, r032, r036, r040, r041, r046, r047, r050 and r051 found no violation, but the command does not say how far they overlap.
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
out the block (20 to 60 minutes on this machine, r045 and r049), and `signoff run
signoff/potto_mfi.toml --only lock,design` checks the configuration and the sources in a minute.
The whole sign-off takes 50 to 80 minutes a grade on top of the layout (r046, r050).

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
