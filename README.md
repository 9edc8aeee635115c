# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout](runs/signoff-empty.png)

## Status

**Releases 1.0 and 1.1 did not rebuild from a clean clone.** `make signoff` of release 1.1's inputs from a fresh
clone at another path gave SIGNOFF FAIL on hold, -0.017 ns at the slow corner on one scan path where run
signoff-empty had read +0.069 ns (runs/rebuild-twice.rst). A sixth ECO round now repairs hold on sign-off's own
timing of the routed database to 0.05 ns at every corner (specification, timing margins), the stamps no longer
depend on the checkout's path, and the ECO rounds read the router's messages from the logger instead of their log
file. Release 1.2 (no RTL change) is being built twice from empty in clean clones at two paths. The first attempt, at
commit 0724c70, gave SIGNOFF FAIL on parasitics in both builds: the sixth round left four of its delay nets without
wire. Commit 6d7ccfc fixes that, and the two builds are running its sixth round and sign-off. Until that record
lands, no release is signed off from a repeatable build.

**Run signoff-empty** (`make signoff THREADS=12 FLOW_THREADS=12 METRICS_THREADS=4 SIGNOFF_THREADS=10` from an empty
build folder at commit 28b2129, runs/signoff-empty.rst) gave **SIGNOFF PASS** at einbeck with 29 checks and every own
check passing. The figures in the table below come from that run unless a row names another. Release 1.1 (commit
a098e28, runs/release-1.1.rst) holds its database; release 1.0 (commit 8dba90c, runs/release-1.0.rst) held the
database of run signoff-trim.

**The RTL on main has changed since.** Commit 1f488ba holds a functional ECO for release 1.3: findings RV-2, RV-6,
RV-7, RV-8 and RV-12 closed, the BIST write data registered beside each macro, BIST read data kept through a soft
reset (doc/design_review.rst). Its testbench, coverage, mutants and placement pass; it has not been taken through
the layout, so main's head is not signed off.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,687 logic cells, 38,569 with buffers and ties | signoff-empty, 28b2129 |
| throughput, workload line | at most 2880 core cycles | 1404 (`bench_line_cycles`, the `FIGURE line_cycles` of `test=workload`, which sign-off records) | signoff-empty, 28b2129 |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 in `test=stalls` (`bench_max_line_cycles`; pan 1355); the output buffer holds lines of about 2890 cycles with the stall pattern | signoff-empty, 28b2129; doc/verification.rst |
| testbench | every run passes | 17 of 17 items pass | signoff-empty |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | signoff-empty |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff-empty |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | signoff-empty |
| equivalence, RTL match, structure | proved, clean | pass | signoff-empty |
| crossings | listed and structured | 12 of 12 | signoff-empty |
| setup, slow corner, func and bist | no negative slack | +0.253 ns (+0.290 ns in signoff-trim, +0.122 ns in signoff-close) | signoff-empty |
| hold, every mode | no negative slack | +0.069 ns slow, +0.044 ns typical, +0.033 ns fast (-0.075 ns in signoff-close) | signoff-empty |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.376 ns from the mean, clock-pin slew 104.2 ps | signoff-empty |
| slew and capacitance | Liberty's limits | met, 28 of 28 items | signoff-empty |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.848 ns (3.689 to 4.537 ns); 1.164 ns in signoff-close | `make metrics-clock-latency`, signoff-empty |
| routing, antenna, grid, placement, macros | clean | pass | signoff-empty |
| DRC with density, LVS | clean | DRC 0 markers, 46 pad exit markers noted and not counted; LVS 25 of 25 items. The kit's extra rules are not run | signoff-empty |
| static IR drop, workload | at most 1.6% per core rail | 1.12 mV (0.094%) | signoff-empty |
| power, interpolated workload | reported | 34.1 mW in all, 17.2 mW of it in pads and 5.8 mW in SRAMs | signoff-empty |
| idle standard-cell power | at most 15% of full load | 12.7% (1.973 of 15.579 mW); 20.6% before the regional gates | `make metrics-power`, signoff-empty |
| pass-through standard-cell and core power | at most 45% of full load | 33.6% and 29.9% | `make metrics-power`, signoff-empty |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, signoff-empty |
| static IR drop with BIST running | at most 1.6% per core rail | 0.220% VDD, 0.196% VSS | `make metrics-ir-bist`, signoff-empty |
| utilization outside macros and halos | 53% at RTL freeze | 52.68% placed; 60.69% in the final database | `make metrics-utilization`, signoff-empty |
| flops behind clock gates | at least 90% | 98.44% | `make metrics-clock-gating`, signoff-empty |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, signoff-empty |
| well rules on the real SRAM layout | no marker | none | `make drc-wells`, signoff-empty |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check`, signoff-empty |

What is closed and what is open:

- Closed: run signoff-empty at 28b2129, every check of the sign-off command (SIGNOFF PASS, no pending row) and every
  own check; release 1.1 on that database with its hand-off views and release run (SIGNOFF PASS, 30 checks);
  specification, interface note, design review, reference model and cases; the testbench on the RTL and on both
  netlists; mutants and coverage above their bars, with coverage in CI; the own checks of reset, utilization, clock
  gating, core_clk latency spread, idle and pass-through power, macro enable duty, IR drop with BIST, the scan shift
  through all ten chains and the kit's well rules on the real SRAM layout.
- Closed: the kit's extra DRC rules on the chip GDS of run signoff-empty, 863 rules and no marker in 94 minutes
  (runs/drc-extra.rst). The configuration still leaves them out of `make signoff`.
- Closed in the RTL, not yet in a layout: review findings RV-2, RV-6, RV-7, RV-8 and RV-12 and the BIST findings E-1
  and E-2 (commit 1f488ba).
- Open: release 1.2, two builds from empty, at 0724c70 to the fifth ECO round and at 6d7ccfc from the sixth
  (runs/rebuild-twice.rst); the layout of the functional ECO
  (release 1.3); finding F-2, a `VIDEO_RESET` held after it cut a field keeps the field active and refuses BIST until
  a `CORE_RESET` pulse (doc/design_review.rst).
- Not reproduced: the build that failed hold. A second clone at another path gave byte-identical databases to run
  signoff-empty through all five ECO rounds on this machine (runs/rebuild-twice.rst).
- Weakness found by a probe: a strict copy of the kit's antenna deck on the chip GDS of runs signoff-trim and
  signoff-empty (runs/antenna-strict.rst) finds one net at ratio 202.45 and 202.22 against 200, the SRAM data input
  `head_data[51]` of line store column 0 through its hold delay cell; the sign-off help lets a ratio up to 220 stand.
  It is not a sign-off check and was left as it is.
- CI (`.ci/run`): 10 of 10 steps in 15 min 54 s on a clean clone of 1f488ba with an empty HOME, at six and six
  threads beside the two release builds.
- Considered and not taken: a faster pipeline clock tree (runs/clock-branches.rst).

## Tools

The project needs these tools on the machine, as they are installed here:

- `signoff`, the sign-off command that judges the design (its verdict SIGNOFF PASS is the only sign-off),
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in `$FLOW_HOME`,
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs, I/O pads),
- Verilator, KLayout, Python 3 with pytest.

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: model tests, testbench with mutants and coverage, flow through placement, early sign-off, floorplan and scan checks |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench runs through `signoff` |
| `make place` | synthesis, floorplan with the pad ring and power grid, placement; each stage reruns only when its inputs change |
| `make gds` | the flow on to the clock tree, routing, five ECO rounds on the routed database (placement estimates; extracted parasitics; sizing by load and hold delay beside the late pins; each corner's extraction with sign-off's spread and the video port register clocks; all three corners on the routed wires with the scan chain ends' clocks and the `core_clk` latency spread) and the chip GDS with seal ring and fill |
| `make signoff` | `make gds`, then `signoff run` over every check with `--record` and, beside it, the own checks (`make metrics`), the scan shift and the well rules on the real SRAM layout (`make drc-wells`) on the final database, their lines printed at the end |
| `make metrics` | the own checks: four-state reset, utilization, clock gating, `core_clk` latency spread, power of the three workloads, macro enable duty, IR drop with BIST |
| `make handoff` | the hand-off views from the final database into `build/handoff/`: chip GDS, LEF, netlists, SPEF and Liberty for each corner, each mode's SDC, pin list and chain file (doc/integration.rst) |

Results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `einbeck.sv` is the chip top with the pads |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests and the generated testbench cases |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the flow's own |
| `flow/` | flow settings, Tcl hooks and the floorplan generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, verification plan, power note, integration note and pin list |
| `runs/` | the table of runs and a record of each run that decided something |
