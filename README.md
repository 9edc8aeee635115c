# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout, release 1.2](runs/release-1.2.png)

## Status

**Release 1.2 (commit 77b32d6) is signed off and rebuilds.** `make signoff THREADS=7 FLOW_THREADS=7
METRICS_THREADS=2 SIGNOFF_THREADS=5` from an empty build folder, in two fresh clones of its flow inputs (494e4e5) at
two paths side by side, gave SIGNOFF PASS in both with every own check passing; every stage's result was the same in
both, and their `runs/signoff.csv` match byte for byte (runs/rebuild-twice.rst). `make handoff` and `signoff run
signoff/einbeck.toml --release` on one of them gave SIGNOFF PASS, 30 checks, record 16 of 16 (runs/release-1.2.rst).
The thread count is part of the command: another count gives another database.

**Releases 1.0 and 1.1 did not rebuild from a clean clone.** `make signoff` of release 1.1's inputs from a fresh
clone at another path gave SIGNOFF FAIL on hold, -0.017 ns at the slow corner on one scan path where run
signoff-empty had read +0.069 ns, with setup +0.268 ns and cell area 909,506 um2 against +0.253 ns and 909,795 um2.
The cause was one list in the fourth ECO round sorted by memory address; release 1.2 sorts it by name, and its new
sixth ECO round repairs hold on sign-off's own timing to 0.05 ns at every corner (specification, timing margins).

**The RTL on main has changed since.** Commit 1f488ba holds a functional ECO for release 1.3: findings RV-2, RV-6,
RV-7, RV-8 and RV-12 closed, the BIST write data registered beside each macro, BIST read data kept through a soft
reset (doc/design_review.rst). Its testbench, coverage, mutants and placement pass; a development run took it to the
fourth ECO round (runs/eco-layout-first.rst), and it has no release build, so main's head is not signed off. On main,
`make signoff` also runs the kit's extra DRC rules (about an hour more); release 1.2's configuration leaves them out.

The figures in the table below come from the release 1.2 builds (commit 494e4e5, both builds alike) unless a row
names another run.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,687 logic cells, 38,569 with buffers and ties | release 1.2 builds, 494e4e5 |
| throughput, workload line | at most 2880 core cycles | 1404 (`bench_line_cycles`, the `FIGURE line_cycles` of `test=workload`, which sign-off records) | release 1.2 builds, 494e4e5 |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 in `test=stalls` (`bench_max_line_cycles`; pan 1355); the output buffer holds lines of about 2890 cycles with the stall pattern | signoff-empty, 28b2129; doc/verification.rst |
| testbench | every run passes | 17 of 17 items pass | release 1.2 builds |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | release 1.2 builds |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | release 1.2 builds |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | release 1.2 builds |
| equivalence, RTL match, structure | proved, clean | pass | release 1.2 builds |
| crossings | listed and structured | 12 of 12 | release 1.2 builds |
| setup, slow corner, func and bist | no negative slack | +0.220 ns (+0.253 ns in signoff-empty) | release 1.2 builds |
| hold, every mode | no negative slack | +0.158 ns slow, +0.098 ns typical, +0.050 ns fast (+0.069, +0.044, +0.033 ns in signoff-empty) | release 1.2 builds |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.398 ns from the mean, clock-pin slew 99.3 ps | release 1.2 builds |
| slew and capacitance | Liberty's limits | met, 28 of 28 items | release 1.2 builds |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.884 ns (0.848 ns in signoff-empty) | `make metrics-clock-latency`, release 1.2 builds |
| routing, antenna, grid, placement, macros | clean | pass | release 1.2 builds |
| DRC with density, LVS | clean | DRC 0 markers, 46 pad exit markers noted and not counted; LVS 25 of 25 items. The kit's extra rules are not run | release 1.2 builds |
| static IR drop, workload | at most 1.6% per core rail | 1.12 mV (0.094%) | release 1.2 builds |
| power, interpolated workload | reported | 34.1 mW in all, 17.2 mW of it in pads and 5.8 mW in SRAMs | release 1.2 builds |
| idle standard-cell power | at most 15% of full load | 12.6%; 20.6% before the regional gates | `make metrics-power`, release 1.2 builds |
| pass-through standard-cell and core power | at most 45% of full load | 33.6% and 29.8% | `make metrics-power`, release 1.2 builds |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, release 1.2 builds |
| static IR drop with BIST running | at most 1.6% per core rail | 0.220% VDD, 0.195% VSS | `make metrics-ir-bist`, release 1.2 builds |
| utilization outside macros and halos | 53% at RTL freeze | 52.68% placed; 60.70% in the final database | `make metrics-utilization`, release 1.2 builds |
| flops behind clock gates | at least 90% | 98.44% | `make metrics-clock-gating`, release 1.2 builds |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, release 1.2 builds |
| well rules on the real SRAM layout | no marker | none | `make drc-wells`, release 1.2 builds |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check`, release 1.2 builds |

What is closed and what is open:

- Closed: release 1.2 (commit 77b32d6): two `make signoff` builds from empty at two paths, SIGNOFF PASS in both with
  no pending row and every own check passing, identical at every stage and in `runs/signoff.csv`; its hand-off views
  and release run (SIGNOFF PASS, 30 checks, record 16 of 16). Specification, interface note, design review,
  reference model and cases; the testbench on the RTL and on both netlists; mutants and coverage above their bars,
  with coverage in CI; the own checks of reset, utilization, clock gating, core_clk latency spread, idle and
  pass-through power, macro enable duty, IR drop with BIST, the scan shift through all ten chains and the kit's well
  rules on the real SRAM layout.
- Closed: the kit's extra DRC rules on the chip GDS of run signoff-empty, 863 rules and no marker in 94 minutes
  (runs/drc-extra.rst). Main's configuration now runs them in `make signoff`; release 1.2's does not, and a release
  run leaves them out above 10,000 cells, so they have not run on release 1.2's GDS.
- Closed in the RTL, not yet in a layout: review findings RV-2, RV-6, RV-7, RV-8 and RV-12 and the BIST findings E-1
  and E-2 (commit 1f488ba).
- Open: release 1.3, the layout of the functional ECO. Its development run reached the fourth ECO round at four
  threads; setup at global route is -0.42 ns against -1.03 ns for release 1.2's RTL (runs/eco-layout-first.rst).
  RV-7 did not remove the cause of the fourth round's port clock step: the port registers, now plain registers on
  the root `vid_clk`, are still clocked about 1.2 ns before the clock's mean, since most sinks sit below three levels
  of clock gates, and the step still added 80 buffers. Finding F-2, a `VIDEO_RESET` held after it cut a field keeps
  the field active and refuses BIST until a `CORE_RESET` pulse (doc/design_review.rst).
- Weakness found by a probe: a strict copy of the kit's antenna deck on the chip GDS of runs signoff-trim and
  signoff-empty (runs/antenna-strict.rst) finds one net at ratio 202.45 and 202.22 against 200, the SRAM data input
  `head_data[51]` of line store column 0 through its hold delay cell; the sign-off help lets a ratio up to 220 stand.
  It is not a sign-off check, was left as it is, and was not run on release 1.2's GDS.
- CI (`.ci/run`): 10 of 10 steps in 38 min 7 s on a clean clone of 9ac9b4a with an empty HOME, at four and four
  threads and nice 19 beside the two release 1.2 builds; the later commits change no file that `make test` reads
  except `signoff/einbeck.toml`'s drc key, which its steps do not run.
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
| `make gds` | the flow on to the clock tree, routing, six ECO rounds on the routed database (placement estimates; extracted parasitics; sizing by load and hold delay beside the late pins; each corner's extraction with sign-off's spread and the video port register clocks; all three corners on the routed wires with the scan chain ends' clocks and the `core_clk` latency spread; hold on sign-off's own extraction, each mode and corner, to 0.05 ns) and the chip GDS with seal ring and fill |
| `make signoff` | `make gds`, then `signoff run` over every check with `--record` and, beside it, the own checks (`make metrics`), the scan shift and the well rules on the real SRAM layout (`make drc-wells`) on the final database, their lines printed at the end |
| `make metrics` | the own checks: four-state reset, utilization, clock gating, `core_clk` latency spread, power of the three workloads, macro enable duty, IR drop with BIST |
| `make report-delay-cells` | a report, not a check: the delay cells of the final database (or `DELAY_ODB`) by the input that each delays |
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
