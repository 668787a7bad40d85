# Potto-MFI

Potto-MFI is the digital core of a DDR5 fault-injection interposer. It sits between a server's
memory controller and one RDIMM, passes commands and write data through unchanged in exactly three
cycles, and corrupts read data on its way back to the host in exactly five, according to fault
descriptors that software loads over APB3: masked range descriptors, a four-way hashed cell table
and a sticky overlay that forces stuck faults on every later read. Every injection is logged with
a timestamp, and software arms each subchannel with one register, `INJECT`. It is one flat block
in ASAP7 at 1.5 GHz with 18 SRAMs and about 85,000 cells.

![floorplan of the routed block: sc0 logic cyan, sc1 logic orange, shared units magenta, port registers green and yellow, clock trunks red, pins by edge](runs/layout.png)

| release | commit | run records | rebuilt by |
|---|---|---|---|
| 1.2 | a68c35d | r034 and r035 (layout), r036 (whole sign-off with the record), r037 (release run of that commit) | `make THREADS=8 SIGNOFF_JOBS=7 release` at that commit |
| 1.1 | f890b90 | r023 (the ECO on the 1.0 database), r024 (its whole sign-off with the record), r025 (release run) | the same command at that commit, which builds 1.0 and the ECO on it |
| 1.0 | ddaa6c8 | r019 (whole sign-off with the record), r021 (release run) | `make THREADS=8 release` at that commit |

Each release is the commit of main given in this table, and where tags carry it is also tagged
(`v1.0`, `v1.1`, `v1.2`). Releases 1.0 and 1.1 are rebuilt from their own commits, in a fresh clone with
an empty build folder; main no longer builds their databases. **Release 1.2** is a full-layer
release. It holds release 1.1's `INJECT` register in the RTL, as an ordinary register on a scan
chain, and lays the block out again with each subchannel's SRAMs beside the logic that reads them
and each subchannel in a placement region of its own, with the abstract of release 1.1: the same
outline and every pin on its layer and place.

Release 1.2 (a68c35d, tagged `v1.2`) is signed off: the release run r037 from a fresh clone of
that commit gave SIGNOFF PASS at the release bars, with every goal met and the project's own
checks passing.

The RTL is frozen at commit 5e0cf9d; release 1.2 changes it only by the fold-in of release 1.1,
whose reasons are the design review's rows A1 to A10. The outline at freeze, 220.0 x 220.05 um at
62.1%, is derived in the specification (Size estimate, Outline at RTL freeze). After freeze, an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Flow figures come from r035, the database that the committed flow builds; sign-off figures come
from r036, the whole sign-off run on that database.

| target (Potto-MFI requirements) | limit | measured | run |
|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | met: flow setup WNS +22.2 ps (func SS); sign-off setup slack +20.0 ps, 39 of 39 items | r035, r036 |
| hold at SS, TT, FF, both modes | no negative slack | worst +5.1 ps in the flow (shift SS), +3.6 ps (shift SS) in sign-off | r035, r036 |
| throughput | 1 BL16 burst per subchannel in 4 cycles | 4.00 cycles per burst | bench run workload, r036 |
| read latency, PHY to PHY | at most 5 cycles | 5 | bench run workload, r036 |
| command and write-data latency | at most 3, equal | 3 and 3 | bench run workload, r036 |
| clk_core, clk_phy insertion from the pin | at most 380 ps | 318.5 and 286.2 ps at SS | r035 |
| skew within each tree | at most 60 ps | 28.5 ps (clk_core, SS), 14.8 ps (clk_phy, SS), 28.5 ps at most at any corner | r035 |
| crossing offset | T/4 within 60 ps (106.7 to 226.7 ps) | 117.5 to 152.3 ps at SS, 138.2 to 160.5 ps at FF | r035 |
| hold buffers and delay cells | under 7% of cell area | 1.97% (297.11 um2), every budget row met | r035 |
| SLVT cells | at most 28% | 5.92% | r035 |
| utilization | 62% | 62.4% placed and stitched | r035 |
| aspect ratio | 1.0 to 1.25 | 1.0002 (220.0 x 220.05 um core) | r035 |
| outline at RTL freeze (die area) | 49,500 to 50,000 um2 | 49,748.2 um2 | r036 |
| pin sides | host north, DIMM east, APB, timestamp and clocks south-west | as required (floorplan check) | r036 |
| signal layers | M1 to M7 | M2 to M7 | r035 |
| static IR drop per rail | within 3% at 4 mW per SRAM | 1.18% VDD, 1.00% VSS (sign-off, workload power) | r036 |
| placed cells | about 85,000 | 85,422 placed at 27 range descriptors (a choice within the accepted 16 to 64) in r003, 93,452 after clock tree, repair and 672 spare cells | r003, r035 |
| SRAMs | 18 | 18 | r035 |
| router violations | none | 0, and no global-route overflow | r035 |
| bench coverage | 90% of lines and branches | 100% of lines, 99.63% of branches | r036 |
| mutants caught | all | 100% of mutants, and 100% in control logic | r036 |

Release 1.2's own targets, against release 1.1's sign-off record (r024) and its layout:

| goal | release 1.1 | release 1.2 | met | run |
|---|---|---|---|---|
| wire length (sign-off) | 943,555 um | 942,141 um | yes | r036 |
| power on the workload (sign-off) | 195.39 mW | 194.87 mW | yes | r036 |
| setup slack at SS (sign-off) | +19.1 ps | +20.0 ps | yes | r036 |
| hold slack (sign-off) | +5.6 ps | +3.6 ps | yes (no lower than 0) | r036 |
| hold and delay cells | 274.79 um2 (1.84%) | 297.11 um2 (1.97%) | no, listed | r035 |
| pins and outline | 1,552 pins, 221.724 x 224.37 um | the same, pin view unchanged | yes | r035, r036 |
| each unit's centre and cells in its subchannel's region | not by region | 97.5 to 100% of each unit's cells inside, but 83.3% for sc0's overlay | see r035 | r035 |
| sc1 range match to its tracker | 269.1 um | 55.3 um | | r035 |
| sc0 overlay to its tag ways | 232.2 and 190.0 um | 29.0 and 71.1 um | | r035 |
| repair cells | 11,276 (809.77 um2) | 13,714 (985.17 um2) | | r035 |
| clock buffers and gates, clock wire | 1,749, 59,090 um | 2,018, 55,545 um | | r035 |

## Status

Release 1.2 holds release 1.1 in its RTL and a new floorplan by the data flow. Its layout meets
every target of the requirements and every sign-off goal of the release, and keeps the abstract
of release 1.1: the whole sign-off r036 gave SIGNOFF PASS with setup +20.0 ps and hold +3.6 ps,
942,141 um of wire against release 1.1's 943,555, and 194.87 mW on the workload against 195.39.
The release run r037 rebuilt the same layout and passed at the release bars. The project's own target of no more hold and delay cells than release 1.1 is open
(297.11 against 274.79 um2, `signoff/pending`). Releases 1.1 (f890b90) and 1.0 (ddaa6c8) are
signed off and stay in the table of releases.

The RTL, the testbench and the protocol models are complete at full size. The bench passes its
twelve runs on the RTL and on both netlists. The two Murphi models (`make model`) find no error,
and each of their 13 planted faults is found. The routed netlist proves equal to the RTL.

The committed flow takes the design from RTL to GDS and the hand-off views in about 10 minutes on
8 threads (r034, r035): no router violation, no overflow, setup and hold met at SS, TT and FF in both
modes, and the clock targets met with margin. Each subchannel's logic stands in its own region:
sc0 in the north-east corner beside its SRAMs, sc1 in an L round it from its host pins to its
DIMM pins, and the shared units by the south-west pins. At SS every SRAM clock leads its
registers by 18.0 to 31.7 ps, within 20 ps of the planned 30. 672 spare cells (0.49% of the cell
area) stand over the subchannels, the port bands and the south-west block for metal-only changes.
The text views for integration are in `views/`, and the sign-off compares them with a fresh
build; the LEF and the pin order are those of release 1.1.

Known weaknesses, each also in the documents:

- Release 1.2 meets its goals on wire, power and setup by small margins: 1,415 um (0.15%),
  0.52 mW and 0.9 ps in sign-off (r036). The router's wire turns on whether the repair behind the
  tree buffers the long paths anew: with the same flow, placement densities of 0.66 to 0.72 gave
  942,140 to 1,012,613 um (r034), so a later change of the netlist or the floorplan may land on
  either side of the wire goal. sc1's command, write and read buses run round sc0's corner in an
  L (its command pipe stands 204 um from its host ports and its rewrite 180 um from its DIMM
  ports, against 78 and 29 um in release 1.1).
- The hold and delay cells, 22.32 um2 over release 1.1 (297.11 um2), are open in
  `signoff/pending`, missed by four layouts: shift-mode hold and the SRAM inputs take more as the
  trees reach round the moved SRAMs. The rebuild of release 1.1's own floorplan with release 1.1
  in the RTL (r026) already took 12 um2 more than release 1.1's database.
- The clock tree's last level is LVT and the rest of the tree SLVT (r035); the leaves' extra delay
  at the faster corners comes off the SRAM clock leads (3.7 to 18.0 ps at FF), and timing into
  and out of every SRAM is met there all the same.
- The constraints bound the one scan hop between the local trees that the committed chains make
  (`pclk` to `clk_ts` on chain 0). A stitch that began a chain on a `clk_ts` flop would leave
  `scan_in` to that flop's SI pin unbounded in func, as a scratch layout showed (r029); the final
  check would then fail on its slack.
- The placer's result moves far with small changes of the floorplan: two tag ways a few microns
  apart, or facing another way, took the global route from 1.21 to 1.41 million um (r028, r030).
  The committed floorplan is the best of those tried, not a proven optimum.
- A zero-delay simulation cannot show a mixed timestamp sample; the 0.333 ns bound on the Gray
  bits is held by sign-off timing, and the bench checks only the cycle at which a count arrives.
- SRAM timing and power rest on typical-only views and are estimates; the sign-off command
  counts each SRAM at its Liberty power plus 4 mW for the drop, where the requirements say 4 mW.
- The sign-off DRC deck runs on a fifth of the die's windows in each draw; the draws of r019,
  r020, r032 and r036 found no violation, but the command does not say how far they overlap.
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
| `make signoff` | the layout from the committed files, the whole sign-off run and the project's own checks; with `SIGNOFF_FLAGS=--record` the run writes its figures to `runs/signoff.csv` |
| `make release` | the same at the sign-off's release bars, which compare the figures with `runs/signoff.csv`; start it in an empty build folder; `SIGNOFF_JOBS` (4) sets the sign-off command's parallel jobs |
| `make model` | the two Murphi models (outside CI; needs `rumur` from Debian) |
| `make final_check_case`, `hold_case`, `clock_case`, `floorplan_check_case`, `scan_port_clock_case`, `shift_sim_case`, `reset_xcheck_case`, `equiv_case`, `abstract_case`, `bench_case`, `share_cases` | each of the project's own checks run on a bad input, where it must fail |

A first run from a fresh clone: `make sim` runs the bench (under a minute), `make final` lays
out the block (about 10 minutes on this machine in r035), and `signoff run
signoff/potto_mfi.toml --only lock,design` checks the configuration and the sources in a minute.
The whole sign-off takes about an hour on top of the layout.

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
