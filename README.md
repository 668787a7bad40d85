# Potto-MFI

Potto-MFI is the digital core of a DDR5 fault-injection interposer. It sits between a server's
memory controller and one RDIMM, passes commands and write data through unchanged in exactly three
cycles, and corrupts read data on its way back to the host in exactly five, according to fault
descriptors that software loads over APB3: masked range descriptors, a four-way hashed cell table
and a sticky overlay that forces stuck faults on every later read. Every injection is logged with
a timestamp, and from release 1.1 software arms each subchannel with one register, `INJECT`. It
is one flat block in ASAP7 at 1.5 GHz with 18 SRAMs and about 85,000 cells.

![floorplan of the routed block: sc0 logic cyan, sc1 logic orange, shared units magenta, port registers green and yellow, clock trunks red, pins by edge](runs/layout.png)

| release | commit | run record |
|---|---|---|
| 1.1 | f890b90 | r023 (the ECO on the 1.0 database), r024 (its whole sign-off with the record), r025 (release run) |
| 1.0 | ddaa6c8 | r019 (whole sign-off with the record), r021 (release run) |

Each release is the commit of main given in this table, and where tags carry it is also tagged
(`v1.0`, `v1.1`). **Release 1.1** adds the `INJECT` register, which arms each subchannel for
injection, as a metal-only change on the routed database of release 1.0: 45 spare cells rewired,
no cell added, removed, resized or moved, and 96 nets rerouted (r023, r024). Its RTL and bench
changes are the patches in `eco/`, and its sign-off configuration is
`signoff/potto_mfi_eco1.toml`. The release run r025 built release 1.1 from a fresh clone with
`make THREADS=8 SIGNOFF_JOBS=7 release`, which rebuilds the 1.0 database and the ECO on it, and
gave SIGNOFF PASS at the release bars for both configurations, with the project's own checks
passing on both.

The release run r021 built release 1.0 with `make THREADS=8 release` in a fresh clone
and gave SIGNOFF PASS at the release bars (31 checks passed, 3 not applicable, its figures within
2% of the record), with the project's own checks passing on the same build. The sign-off figures
under Targets and results come from the whole run r019, which recorded them on the same database,
built from an empty folder. Three further DRC draws on the same layout found no violation (r020).
`signoff/pending` is empty, and what is still open is listed under Status.

The RTL is frozen at commit 5e0cf9d (freeze declared in this README at the commit that adds
this line). The outline at freeze, 220.0 x 220.05 um at 62.1%, is derived in the specification
(Size estimate, Outline at RTL freeze). After freeze, an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

Flow figures come from r018, the database that the committed flow builds, which the sign-off
run r019 built again from an empty folder with the same results. Sign-off figures come from r019.

| target (Potto-MFI requirements) | limit | measured | run |
|---|---|---|---|
| clock | 1.5 GHz (666.7 ps) | met: flow setup WNS +16.8 ps (func SS); sign-off setup slack +19.1 ps, 39 of 39 items | r018, r019 |
| hold at SS, TT, FF, both modes | no negative slack | worst +5.8 ps in the flow (func FF), +5.6 (func FF) ps in sign-off | r018, r019 |
| throughput | 1 BL16 burst per subchannel in 4 cycles | 4.00 cycles per burst | bench run workload, r019 |
| read latency, PHY to PHY | at most 5 cycles | 5 | bench run workload, r019 |
| command and write-data latency | at most 3, equal | 3 and 3 | bench run workload, r019 |
| clk_core, clk_phy insertion from the pin | at most 380 ps | 294.6 and 270.2 ps at SS | r018 |
| skew within each tree | at most 60 ps | 17.8 ps (clk_core, SS), 10.1 ps (clk_phy, SS), 21.9 ps at most at any corner | r018 |
| crossing offset | T/4 within 60 ps (106.7 to 226.7 ps) | 134.5 to 158.3 ps at SS, 146.6 to 164.8 ps at FF (port latches at their falling edge) | r018 |
| hold buffers and delay cells | under 7% of cell area | 1.84% (274.79 um2), every budget row met | r018 |
| SLVT cells | at most 28% | 12.12% | r018 |
| utilization | 62% | 62.1% placed and stitched | r018 |
| aspect ratio | 1.0 to 1.25 | 1.0002 (220.0 x 220.05 um core) | r018 |
| outline at RTL freeze (die area) | 49,500 to 50,000 um2 | 49,748.2 um2 | r019 |
| pin sides | host north, DIMM east, APB, timestamp and clocks south-west | as required (floorplan check) | r018 |
| signal layers | M1 to M7 | M2 to M7 | r018 |
| static IR drop per rail | within 3% at 4 mW per SRAM | 1.11% VDD, 1.07% VSS (sign-off, workload power) | r019 |
| placed cells | about 85,000 | 85,422 placed at 27 range descriptors (a choice within the accepted 16 to 64), 91,362 after clock tree, repair and 672 spare cells | r003, r018 |
| SRAMs | 18 | 18 | r018 |
| router violations | none | 0, and no global-route overflow | r018 |
| bench coverage | 90% of lines and branches | 100% of lines, 99.63% of branches | r019 |
| mutants caught | all | 30 of 30, and 20 of 20 in control logic | r019 |
| release 1.1: cells added, removed, resized, moved | none | 0, 0, 0, 0 (45 spare cells rewired) | r024 |
| release 1.1: nets rerouted | counted, at most 100 | 96 | r024 |
| release 1.1: setup and hold at SS, TT, FF, both modes | no negative slack | setup +19.1 ps, hold +5.6 ps (func FF) in sign-off; setup +6.4 ps in the flow (func SS) | r023, r024 |
| release 1.1: ECO netlist equal to the patched RTL | proved | eqcheck in 13 s; sign-off equiv and rtl | r023, r024 |
| release 1.1: bench on the patched RTL | coverage 90%, all mutants | 100% of lines, 99.63% of branches, every mutant caught | r024 |

## Status

Release 1.1 (commit f890b90) is signed off: the release run r025 gave SIGNOFF PASS at the
release bars for the 1.0 configuration on the rebuilt 1.0 database and for the ECO's
configuration on the ECO database, and the project's own checks passed on both. Release 1.0
stays in the table of releases, and make still rebuilds its database from `rtl/` and `flow/`
unchanged.

The RTL, the testbench and the protocol models are complete at full size, and the RTL is frozen.
The bench passes its eleven runs on the RTL and on both netlists, and its twelve runs of release
1.1 on the patched RTL and the ECO's netlists. The two Murphi models
(`make model`) find no error, and each of their 13 planted faults is found. The routed netlist
proves equal to the RTL.

The committed flow takes the design from RTL to GDS and the hand-off views in about 13 minutes on
8 threads (r018): no router violation, no overflow, setup and hold met at SS, TT and FF in both
modes, and the clock targets met with margin. At SS every SRAM clock leads its registers by 14.8
to 35.5 ps, within 20 ps of the planned 30. 672 spare cells (0.50% of the cell area) stand over
the subchannels, the port bands and the south-west block for metal-only changes. The text views
for integration are in `views/`, and the sign-off compares them with a fresh build.

Known weaknesses, each also in the documents:

- A zero-delay simulation cannot show a mixed timestamp sample; the 0.333 ns bound on the Gray
  bits is held by sign-off timing, and the bench checks only the cycle at which a count arrives.
- SRAM timing and power rest on typical-only views and are estimates; the sign-off command
  counts each SRAM at its Liberty power plus 4 mW for the drop, where the requirements say 4 mW.
- The SRAM clock leads are tree delay and shrink at the faster corners, to -8.5 to 28.0 ps at
  FF; timing into and out of every SRAM is met there all the same.
- The sign-off DRC deck runs on a fifth of the die's windows in each draw; four draws of 106 windows each (r019 and r020) found no violation, but the command does not say how far they overlap.
- The kit has no LVS deck with devices; LVS traces the metal to every pin. The SRAMs have no
  layout in the kit, so the GDS holds them as empty cells.
- The Liberty views are about 4 MB each and are built, not committed.
- The placer keeps the two subchannels apart but not in their planned regions (specification,
  Floorplan, Outline and regions). sc1's range match stands in the south-west block beside the
  clock pins and the clock root, far from the rest of sc1, and sc0's logic lies in the north of
  the core while its SRAM columns stand in the west. In the rebuild of release 1.0 at 0cccadd,
  the centre of sc1's range-match registers lies 154 um from the centre of its other registers
  outside the port bands. Timing is met with this arrangement. Moving the logic into its regions
  needs a new placement and is not for a metal-only change, which keeps every placement.
- The four flops of release 1.1 are spare flops with no scan input and are on no chain, so the
  tester takes `INJECT` as unknown and loses the capture at each `cmd_lookup` register's D input
  (integration notes, Scan).
- eqcheck proves the ECO's netlist only once its copy gives the spare flops the RTL's register
  names, and on a netlist with a wrong gate it ends without an answer rather than with a trace
  (r023).
- The bench does not test an `INJECT` write that meets the clear walk or is cut short by
  `rst_apb_n`, and tests a stuck hit against a disarm only on a quiet bus. Its check that one
  edge switches both subchannels catches a split only when a pair of reads falls on the
  switching cycle.
- The ECO stage's check that each spare flop it uses is clocked without a clock gate has not
  been seen to fail, since no spare flop stands behind a gate.

## Building and testing

The machine's tools must be on the path, with `FLOW_HOME` set to the flow scripts' folder, whose
`platforms/asap7` holds the kit's views, and `PYTHON_EXE` to a Python that has the `klayout`
module, for the GDS merge. Results go to `build/`, which may be a link to a cache
folder. The thread count is `THREADS` (8); the layout repeats exactly only at the same count. The
sizing parameter is `RANGE_DESCRIPTORS` (27).

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's bench, coverage and mutant checks of both configurations beside the flow at full size to GDS, the early constraint check on the stitched placement with its spare cells, the floorplan, final, shift, reset and equivalence checks, then the ECO of 1.1 with its final, shift, reset and equivalence checks, closing with a count and the wall time |
| `make sim`, `make sim_verilator` | the eleven bench runs of release 1.0 in the simulator, or in Verilator as sign-off runs them |
| `make eco1_sim` | the twelve bench runs of release 1.1 (with `inject`) on the patched RTL |
| `make eco1_final`, `make eco1_views` | the ECO of release 1.1 on the 1.0 database in `build/eco1`, with its reports, clock checks and GDS, and its hand-off views |
| `make eco1_checks`, `make eco1_equiv` | the final, shift and reset checks of the ECO, and its netlist proved equal to the patched RTL |
| `make update_eco1_views` | copies the ECO's text views to `views/eco1/` for committing |
| `make place`, `make route`, `make final` | the layout up to each stage, each restarting from the stage whose inputs changed |
| `make views`, `make gds` | the hand-off views of the final database in `build/flow/views`, and the GDS |
| `make update_views` | copies the text views to `views/` for committing |
| `make floorplan_picture` | the floorplan picture of the routed block (needs ImageMagick) |
| `make signoff` | the 1.0 layout and the ECO of 1.1 on it from the committed files, the whole sign-off run of each configuration and the project's own checks on both; with `SIGNOFF_FLAGS=--record` each run writes its figures to `runs/signoff.csv` |
| `make release` | the same at the sign-off's release bars, which compare the figures with `runs/signoff.csv`; start it in an empty build folder; `SIGNOFF_JOBS` (4) sets the sign-off command's parallel jobs |
| `make model` | the two Murphi models (outside CI; needs `rumur` from Debian) |
| `make final_check_case`, `hold_case`, `clock_case`, `floorplan_check_case`, `scan_port_clock_case`, `shift_sim_case`, `reset_xcheck_case`, `equiv_case`, `eco1_equiv_case`, `bench_case`, `share_cases` | each of the project's own checks run on a bad input, where it must fail |

A first run from a fresh clone: `make sim` runs the bench (under a minute), `make final` lays
out the block (about 7 minutes on this machine in r023, 13 in r018), `make eco1_final` adds the
ECO (about 3 minutes), and `signoff run signoff/potto_mfi.toml --only lock,design` checks the
configuration and the sources in a minute. The whole sign-off takes about an hour for each
configuration on top of the layout.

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
- `doc/design_review.rst`: the review findings and what covers each, those of the ECO's plan
  included
- `doc/models.rst`: the protocol models
- `views/`: the committed text views of release 1.0 for integration, and `views/eco1/` those of
  release 1.1
- `eco/`: the RTL and bench patches of release 1.1, and the design file that points the ECO's
  sign-off configuration `signoff/potto_mfi_eco1.toml` at the patched copy
- `runs/`: the run table and a record of each run that decided something
