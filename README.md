# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout, release 1.3](runs/release-1.3.png)

## Status

**Release 1.3 (commit dd9a62e) is signed off.** It is the first functional ECO after release 1.2: review findings
RV-2, RV-6, RV-7, RV-8 and RV-12 closed in the RTL, the BIST write data registered beside each macro and the BIST
read-data registers kept through a soft reset (doc/design_review.rst), with release 1.2's flow and two fixes that
its first build needed. `make signoff THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3 SIGNOFF_THREADS=11` gave
SIGNOFF PASS, 29 checks, with the kit's extra DRC rules, and every own check passed (runs/release-1.3.rst). `make handoff` and `signoff run signoff/einbeck.toml --release` on dd9a62e gave SIGNOFF PASS, 30 checks,
record 16 of 16.
The thread count is part of the command: another count gives another database.

How the release build ran, plainly: a first build from an empty build folder at 7ef8f8a failed sign-off's electrical
check (two buffers at 325.5 and 315.2 fF against 300 fF) and the own check of IR drop with BIST (it chose an unusable
window since the bist test runs BIST three times). The sixth ECO round now sizes up drivers near their capacitance
limit (6d94292) and the IR check takes the first BIST run (ad8bef4). The release build continued the first build's
folder: the stamps, which hash the stages' inputs, kept every stage through the fifth ECO round, and it ran the
sixth round, the GDS, sign-off and the own checks at 6d94292; the IR check was run again at ad8bef4 on the same
database. A second build from an empty build folder at 6d94292, in a fresh clone at 14 threads, was started at
16:06 UTC to compare every stage with the release build: through the third ECO round every result file was the
same as the first build's (each SPEF apart from its date line); it had not gone further when these figures were
written.

Changes since release 1.2, as integration sees them (doc/integration.rst):

- RV-12: every field start clears the vector unit's row state, so a `VIDEO_RESET` in the input's vertical blanking
  while the core still produces a field no longer lets the next field's first vector write free a row slot (interface note).
- RV-6: the capture request opens only in interpolated fields' vector lines.
- RV-7: the `vid_next` and `vid_vec` port registers are plain registers on the root `vid_clk`.
- RV-2 and RV-8: the output buffer's write-side reset synchronizer runs on the pipeline clock; each scan chain starts
  at the flop nearest its scan-in pad that no clock gate drives.
- BIST: the write data is registered beside each bank column and the vector store, a cycle ahead; a run still lasts
  87,088 core cycles. BIST's read-data registers take `rst_n` alone, so BIST passes with `CORE_RESET` held or
  `vid_clk_i` stopped.
- Flow: the sixth ECO round sizes drivers on sign-off's own extraction; `make signoff` runs the kit's extra DRC rules.

The figures in the table below come from the release 1.3 build (flow inputs of 6d94292) unless a row names another
run.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,848 logic cells, 38,660 with buffers and ties | release 1.3 build, 6d94292 |
| throughput, workload line | at most 2880 core cycles | 1404 (`bench_line_cycles`, the `FIGURE line_cycles` of `test=workload`, which sign-off records) | release 1.3 build |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 in `test=stalls` (`bench_max_line_cycles`; pan 1355); the output buffer holds lines of about 2890 cycles with the stall pattern | signoff-empty, 28b2129; doc/verification.rst |
| testbench | every run passes | 17 of 17 items pass | release 1.3 build |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | release 1.3 build |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | release 1.3 build |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | release 1.3 build |
| equivalence, RTL match, structure | proved, clean | pass | release 1.3 build |
| crossings | listed and structured | 12 of 12 | release 1.3 build |
| setup, slow corner, func and bist | no negative slack | +0.347 ns (+0.220 ns in release 1.2) | release 1.3 build |
| hold, every mode | no negative slack | +0.145 ns slow, +0.105 ns typical, +0.063 ns fast | release 1.3 build |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.152 ns from the mean, clock-pin slew 102.2 ps | release 1.3 build |
| slew and capacitance | Liberty's limits | met, 28 of 28 items (the first build missed on two buffers) | release 1.3 build |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.787 ns (0.884 ns in release 1.2) | `make metrics-clock-latency`, release 1.3 build |
| routing, antenna, grid, placement, macros | clean | pass | release 1.3 build |
| DRC with density, LVS | clean | DRC 0 markers with the kit's extra rules, 46 pad exit markers noted and not counted; LVS 25 of 25 items | release 1.3 build |
| static IR drop, workload | at most 1.6% per core rail | 0.104% VDD, 0.105% VSS | release 1.3 build |
| power, interpolated workload | reported | 34.5 mW in all | release 1.3 build |
| idle standard-cell power | at most 15% of full load | 13.1% | `make metrics-power`, release 1.3 build |
| pass-through standard-cell and core power | at most 45% of full load | 35.5% and 31.3% (33.6% and 29.8% in release 1.2) | `make metrics-power`, release 1.3 build |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, release 1.3 build |
| static IR drop with BIST running | at most 1.6% per core rail | 0.220% VDD, 0.192% VSS | `make metrics-ir-bist` at ad8bef4, release 1.3 build |
| utilization outside macros and halos | 53% at RTL freeze | 52.74% placed; 61.05% in the final database | `make metrics-utilization`, release 1.3 build |
| flops behind clock gates | at least 90% | 98.24% | `make metrics-clock-gating`, release 1.3 build |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, release 1.3 build |
| well rules on the real SRAM layout | no marker | none | `make drc-wells`, release 1.3 build |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check`, release 1.3 build |

What is closed and what is open:

- Closed: release 1.3 (commit dd9a62e): SIGNOFF PASS with no pending row, every own check passing, its hand-off
  views and release run (runs/release-1.3.rst). Review findings RV-2, RV-6, RV-7, RV-8 and RV-12 and the BIST
  findings E-1 and E-2, now in a signed-off layout. The BIST write data, release 1.2's worst path (+0.220 ns), has
  4.98 ns to spare.
- Closed: release 1.2 (commit 77b32d6) stays signed off and rebuilds: two `make signoff` builds from empty at two
  paths gave the same result at every stage (runs/rebuild-twice.rst, runs/release-1.2.rst).
- Open: release 1.3 was not built by one `make signoff` from an empty build folder at its commit in one command
  (see above). The stages it kept have the same input files at both commits, and release 1.2's builds showed the
  flow repeats at a fixed thread count, but no build from empty at 6d94292 has ended yet.
- Open: RV-7 did not remove the cause of the fourth ECO round's port clock step, which still added 80 buffers; the
  port registers sit about 1.2 ns before the `vid_clk` mean because most sinks lie below three levels of clock gates.
  Sign-off's clocks check passes with the step and was not shown passing without it. A balance step for `vid_clk` at
  the tree was not tried.
- Open: finding F-2 is fixed in the RTL (`test=reset_cut`, `test=reset_held`) but not in release 1.3's layout
  (design review, F-2).
- Noted: pass-through standard-cell power rose from 33.6% to 35.5% of full load's, within the budget; the cause was
  not looked into.
- Weakness found by a probe: a strict copy of the kit's antenna deck found one net at ratio 202 against 200 on the
  GDS of runs signoff-trim and signoff-empty (runs/antenna-strict.rst); the sign-off help lets a ratio up to 220
  stand. It is not a sign-off check and was not run on release 1.2's or 1.3's GDS.
- CI (`.ci/run`): 10 of 10 steps in 11 min 38 s on a clean clone of 424ea44 with an empty HOME, beside the
  niced comparison build; the commit after it changes only the README and the release record.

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
| `make gds` | the flow on to the clock tree, routing, six ECO rounds on the routed database (placement estimates; extracted parasitics; sizing by load and hold delay beside the late pins; each corner's extraction with sign-off's spread and the video port register clocks; all three corners on the routed wires with the scan chain ends' clocks and the `core_clk` latency spread; hold to 0.05 ns and drivers under 90% of their capacitance limit on sign-off's own extraction, each mode and corner) and the chip GDS with seal ring and fill |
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
