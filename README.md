# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout](runs/signoff-trim.png)

## Status

**Release 1.0 is commit 8dba90c.** Its release run (`signoff run signoff/einbeck.toml --release`, after `make
signoff` and `make handoff`, runs/release-1.0.rst) gives **SIGNOFF PASS** at einbeck with 30 checks, and none is
pending. Run signoff-trim's `make signoff` at eb55e68 gave SIGNOFF PASS with 29 checks and every own check passing.
The release run's figures equal that run's, so the table gives them under signoff-trim. Three runs stand behind the
database (runs/README.rst):

- `signoff-gates`: `make signoff` from an empty build folder at commit f66d8fc (the regional clock gates, the
  balanced core_clk tree, the keep-out above the vector store, the pad strap notch fill and three ECO rounds).
  Verdict FAIL on crossings, DRC, clocks, electrical and slack (runs/signoff-gates.rst).
- `signoff-close`: a fourth ECO round (`flow/eco_close.tcl`) on that database, which repairs on each corner's
  extraction with sign-off's spread and balances the `vid_clk` port registers. Verdict SIGNOFF OPEN with hold at
  two video inputs and one shift-mode port register open (runs/signoff-close.rst).
- `signoff-trim`: a fifth ECO round (`flow/eco_trim.tcl`, `make eco-trim`) that times all three corners on the
  routed wires, delays the last flop of the video scan chain, trims the core_clk latency spread and puts hold delay
  where any corner needs it. Then `make signoff THREADS=12 FLOW_THREADS=12` at commit eb55e68, from the checkout
  with no local changes, which kept every flow stage of the build folder (runs/signoff-trim.rst).

The flow stages behind the final database did not all run in one `make` from an empty build folder. Synthesis to
the third ECO round ran so in run signoff-gates, the fourth round was started by hand with `make`'s commands and
its stamp written as `make` writes it, and the fifth ran as `make eco-trim`. Each stage is deterministic at a fixed
thread count (the fifth round gave the same cells, buffers and router passes twice), but one `make signoff` from
an empty build folder has not been run to its end. Two attempts (runs/rebuild-empty.rst) were ended, by a restart
of the machine and by the end of a session's time; the first gave stage databases byte-identical to run
signoff-trim's up to the final report before the ECO rounds. The whole run takes about 6 h 45 min at 12 threads,
more than a session allows. The sign-off
configuration leaves out the kit's extra DRC rules, as a release does above 10,000 cells (runs/signoff-rerun.rst).
The RTL changed after the freeze at 9f5740f for reasons from reviews and reports: the regional clock gates for idle
power (commit f66d8fc) and the output buffer's stop at 9 free entries for the 2,880-cycle lines.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,687 logic cells, 38,569 with buffers and ties | signoff-trim, eb55e68 |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 (pan 1355) (`FIGURE line_cycles`); the output buffer holds lines of about 2890 cycles with the stall pattern | signoff-trim; doc/verification.rst |
| testbench | every run passes | 17 of 17 items pass | signoff-trim |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | signoff-trim |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff-trim |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | signoff-trim |
| equivalence, RTL match, structure | proved, clean | pass | signoff-trim |
| crossings | listed and structured | 12 of 12 | signoff-trim |
| setup, slow corner, func and bist | no negative slack | +0.290 ns (+0.122 ns in signoff-close) | signoff-trim |
| hold, every mode | no negative slack | +0.058 ns slow, +0.040 ns typical, +0.027 ns fast (-0.075 ns in signoff-close) | signoff-trim |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.377 ns from the mean, clock-pin slew 103.3 ps | signoff-trim |
| slew and capacitance | Liberty's limits | met, 28 of 28 items | signoff-trim |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.852 ns (3.706 to 4.558 ns); 1.164 ns in signoff-close | `make metrics-clock-latency`, signoff-trim |
| routing, antenna, grid, placement, macros | clean | pass | signoff-trim |
| DRC with density, LVS | clean | DRC 0 markers, 46 pad exit markers noted and not counted; LVS 25 of 25 items. The kit's extra rules are not run | signoff-trim |
| static IR drop, workload | at most 1.6% per core rail | 1.11 mV (0.093%) | signoff-trim |
| power, interpolated workload | reported | 34.1 mW in all, 17.2 mW of it in pads and 5.8 mW in SRAMs | signoff-trim |
| idle standard-cell power | at most 15% of full load | 12.7% (1.975 of 15.585 mW); 20.6% before the regional gates | `make metrics-power`, signoff-trim |
| pass-through standard-cell and core power | at most 45% of full load | 33.6% and 29.9% | `make metrics-power`, signoff-trim |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, signoff-trim |
| static IR drop with BIST running | at most 1.6% per core rail | 0.220% VDD, 0.195% VSS | `make metrics-ir-bist`, signoff-trim |
| utilization outside macros and halos | 53% at RTL freeze | 52.68% placed; 60.68% in the final database | `make metrics-utilization`, signoff-trim |
| flops behind clock gates | at least 90% | 98.44% | `make metrics-clock-gating`, signoff-trim |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, signoff-trim |
| well rules on the real SRAM layout | no marker | none | `make drc-wells`, signoff-trim |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check`, signoff-trim |

What is closed and what is open:

- Closed: every check of the sign-off command (SIGNOFF PASS in run signoff-trim and in the release run, no pending
  row); release 1.0 with its hand-off views; specification,
  interface note, design review with two readings of the regional gates, reference model and cases; the testbench
  on the RTL and on both netlists; mutants and coverage above their bars, with coverage in CI; the own checks of
  reset, utilization, clock gating, core_clk latency spread, idle and pass-through power, macro enable duty, IR
  drop with BIST, the scan shift through all ten chains and the kit's well rules on the real SRAM layout (`make
  signoff` ended with status 0); the hand-off views (`make handoff`); CI, 10 of 10
  steps in 27 minutes at two and two threads on a clean clone of 4108741 with an empty HOME, beside a flow run.
- Open: one `make signoff` from an empty build folder on the final commit (the stages behind the final database ran
  in three runs, see above; two attempts from empty did not reach the sign-off command, runs/rebuild-empty.rst).
  The kit's extra DRC rules are not run.
- Weakness found by a probe: a strict copy of the kit's antenna deck on the signed-off chip GDS
  (runs/antenna-strict.rst) finds one net at ratio 202.45 against 200, the SRAM data input `head_data[51]` of line
  store column 0 through its hold delay cell; the sign-off help lets a ratio up to 220 stand. It is not a sign-off
  check and was left as it is.
- Findings of the independent review still open in the RTL (doc/design_review.rst): RV-2, RV-6, RV-7, RV-8 and
  RV-12.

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
| `make signoff` | `make gds`, then `signoff run` over every check with `--record`, the own checks (`make metrics`), the scan shift and the well rules on the real SRAM layout (`make drc-wells`) on the final database |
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
