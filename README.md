# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout](runs/signoff-close.png)

## Status

The design is not signed off. Two runs stand behind the figures (runs/README.rst):

- `signoff-gates`: `make signoff` from an empty build folder at commit f66d8fc (the regional clock gates, the
  balanced core_clk tree, the keep-out above the vector store, the pad strap notch fill and three ECO rounds), with
  the sign-off command whole with `--record`. Verdict FAIL on crossings (an entry order, since fixed), DRC (two
  stale pending rows: both rules are now clean), clocks, electrical and slack.
- `signoff-close`: a fourth ECO round (`flow/eco_close.tcl`, commit bc7051c) on that database, which repairs on
  each corner's extraction with sign-off's spread and balances the `vid_clk` port registers, then the sign-off
  command whole with `--record` on its database. Verdict **SIGNOFF OPEN**: 27 checks pass, and slack (hold at two
  video inputs) and clocks (one shift-mode port register) stay open, both in signoff/pending
  (runs/signoff-close.rst).

The sign-off configuration leaves out the kit's extra DRC rules, as a release does above 10,000 cells
(runs/signoff-rerun.rst). The RTL changed after the freeze at 9f5740f for reasons from reviews and reports: the
regional clock gates for idle power (commit f66d8fc) and the output buffer's stop at 9 free entries for the
2,880-cycle lines.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,687 logic cells, 38,569 with buffers and ties | signoff-gates |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 (pan 1355) (`FIGURE line_cycles`); the output buffer holds lines of about 2890 cycles with the stall pattern | signoff-gates; doc/verification.rst |
| testbench | every run passes | 12 of 12 runs pass | signoff-gates |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | signoff-gates |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff-gates |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | signoff-gates |
| equivalence, RTL match, structure | proved, clean | pass | signoff-gates |
| crossings | listed and structured | 12 of 12 | signoff-close |
| setup, slow corner, func and bist | no negative slack | +0.122 ns (-0.244 ns at 16 endpoints before the fourth round) | signoff-close |
| hold, every mode | no negative slack | -0.050 ns slow, -0.075 ns typical, -0.069 ns fast at 2 endpoints (`vid_next[1]` and `[2]` to their port registers), miss | signoff-close |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 26 of 27: one shift-mode port register 1.263 ns from the mean, miss | signoff-close |
| slew and capacitance | Liberty's limits | met, 28 of 28 items | signoff-close |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 1.164 ns (3.381 to 4.545 ns), miss | `make metrics-clock-latency`, signoff-close |
| routing, antenna, grid, placement, macros | clean | pass | signoff-gates |
| DRC with density, LVS | clean | DRC 0 markers (`NW.b1` and `TM1.b` gone), 46 pad exit markers noted and not counted; LVS 25 of 25 items. The kit's extra rules are not run | signoff-close |
| static IR drop, workload | at most 1.6% per core rail | 1.12 mV (0.094%) | signoff-gates |
| power, interpolated workload | reported | 34.1 mW in all (33.9 mW with 17.2 mW in pads and 5.8 mW in SRAMs in signoff-gates) | signoff-close |
| idle standard-cell power | at most 15% of full load | 12.7% (1.969 of 15.541 mW); 20.6% before the regional gates | `make metrics-power`, signoff-close |
| pass-through standard-cell and core power | at most 45% of full load | 33.5% and 29.8% | `make metrics-power`, signoff-close |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, signoff-close |
| static IR drop with BIST running | at most 1.6% per core rail | 0.220% VDD, 0.195% VSS | `make metrics-ir-bist`, signoff-close |
| utilization outside macros and halos | 53% at RTL freeze | 52.68% placed; 60.60% in the final database | `make metrics-utilization`, signoff-close |
| flops behind clock gates | at least 90% | 98.44% | `make metrics-clock-gating`, signoff-close |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, signoff-close |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `scripts/scan_shift.py`, signoff-close |

What is closed and what is open:

- Closed: specification, interface note, design review with two readings of the regional gates, reference model
  and cases; the testbench with every run passing on the RTL and on both netlists; mutants and coverage above their
  bars, with coverage in CI; equivalence, crossings and the RTL match; the flow from an empty build folder by `make`
  to a routed, filled GDS with seal ring; setup, slew and capacitance after the fourth ECO round; LVS; DRC in the
  finished decks; static IR drop with the workload and with BIST; idle and pass-through power, macro enable duty,
  utilization, clock gating and reset; the hand-off scripts (`make handoff`); CI in 35 minutes at two and two
  threads beside a flow run.
- Open, each in signoff/pending with its figure: hold at 2 video input ports (-0.075 ns worst), one shift-mode
  `vid_clk` port register (1.263 ns against 1.2 ns), and the core_clk latency spread (1.164 ns against 1.0 ns). The
  kit's extra DRC rules are not run. Release 1.0 has not been made: it needs `make signoff`, `make handoff` and
  `signoff run --release` from a clean checkout, about six hours.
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
