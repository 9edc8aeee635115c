# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout, release 1.4](runs/release-1.4.png)

## Status

**Release 1.5 (commit f8a98ae, flow inputs of 2a6512f) is signed off.**
It is release 1.4 with the two core rings 5 um apart instead of 2 um. Release 1.4's rings break the kit's TopMetal2
wide-line space TM2.bR twice, which sign-off's drc does not report (see Known issues). The RTL, constraints and every
other flow input are release 1.4's. On its build, `make signoff THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3
SIGNOFF_THREADS=11` gave SIGNOFF PASS, 29 checks, with the kit's extra DRC rules (drc 8223 s), setup +0.749 ns and
hold +0.057 ns, and every own check passed, the new TopMetal2 check among them (runs/release-1.5.rst). `make handoff`
ran on its build; `signoff run --release` did not.
The thread count is part of the command: another count gives another database.

How release 1.5's build ran, plainly: one build folder, empty at the start, filled by three `make` runs in one
checkout whose flow inputs are those of commit 2a6512f: `make floorplan`, `make gds` (00:35 to 03:49 UTC, to the chip
GDS) and `make signoff`, which kept every stage by its stamps and ran sign-off and the own checks. An uninterrupted
`make signoff` from an empty build folder in a fresh clone of 2a6512f, started at 02:08 UTC, had made the same
synthesis, floorplan, placement, clock tree and global route by checksum and was in its ECO rounds.

Release 1.4 (commit c7310fd) was signed off by the same command and carries the fix of finding F-2 (a video-domain
reset ends the field that it cuts once the output line in production has been produced; doc/design_review.rst,
F-2). Its layout carries the two TM2.bR markers (Known issues).

Release 1.5's changes since release 1.4, as integration sees them (doc/integration.rst):

- The core rings stand 5 um apart on TopMetal1 and TopMetal2; the outer ring lies 3 um further out. Pins, timing at
  the pins and the pad ring are unchanged.
- A new own check, `make drc-topmetal2`, measures TM2.bR on the chip GDS; it runs in `make signoff`, and its case
  test runs in CI.

Release 1.4's changes since release 1.3, as integration sees them (doc/integration.rst):

- F-2: a field that `VIDEO_RESET` cuts ends once the output line in production has been produced. `FIELD_ACTIVE`
  and `PIPELINE_CLOCK` then fall, and BIST runs with `VIDEO_RESET` held or released, so the BIST procedure needs
  no `CORE_RESET` pulse (interface note, Registers; integration note, Memory BIST).
- Flow: the sixth ECO round also sizes up the driver of every pin over 90% of its transition limit on sign-off's
  own extraction.
- The interface note states ten behaviours at the pins that it left open (weights of absent candidates, when
  `vid_phase` is sampled, `FIELD_ACTIVE`, `vid_out` in a video reset, a BIST request during BIST, clearing
  `VIDEO_LOST`, `irq` latency, when a block's weights are read, an event meeting its clear, a read of
  `BIST_CONTROL`). None of them changed in the RTL.

No script or patch of an earlier ECO or metal change is left outside this layout: the six ECO rounds are stages of
the flow, and all of them ran in the release 1.4 build and in release 1.5's.

The figures in the table below come from the release 1.4 build (flow inputs of d06ec7f) unless a row names another
run; release 1.5's are in runs/release-1.5.rst.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,798 logic cells, 38,662 with buffers and ties | release 1.4 build, d06ec7f |
| throughput, workload line | at most 2880 core cycles | 1404 (`bench_line_cycles`, the `FIGURE line_cycles` of `test=workload`, which sign-off records) | release 1.4 build |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 in `test=stalls` (`bench_max_line_cycles`; pan 1355); the output buffer holds lines of about 2890 cycles with the stall pattern | release 1.4 build; doc/verification.rst |
| testbench | every run passes | 17 of 17 items pass, 14 cases in 12 runs | release 1.4 build |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 90.0% caught; the survivors are listed in doc/verification.rst | release 1.4 build |
| coverage (in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | release 1.4 build |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | release 1.4 build |
| equivalence, RTL match, structure | proved, clean | pass | release 1.4 build |
| crossings | listed and structured | 12 of 12 | release 1.4 build |
| setup, slow corner, func and bist | no negative slack | +0.492 ns (+0.347 ns in release 1.3) | release 1.4 build |
| hold, every mode | no negative slack | +0.124 ns slow, +0.097 ns typical, +0.060 ns fast | release 1.4 build |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.234 ns from the mean, clock-pin slew 136.6 ps | release 1.4 build |
| slew and capacitance | Liberty's limits | met, 28 of 28 items (the first build missed on one SRAM address pin) | release 1.4 build |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.887 ns (0.787 ns in release 1.3) | `make metrics-clock-latency`, release 1.4 build |
| routing, antenna, grid, placement, macros | clean | pass | release 1.4 build |
| DRC with density, LVS | clean | DRC 0 markers with the kit's extra rules (97 min), 46 pad exit markers noted and not counted; LVS 25 of 25 items | release 1.4 build |
| static IR drop, workload | at most 1.6% per core rail | 0.098% VDD, 0.127% VSS | release 1.4 build |
| power, interpolated workload | reported | 34.348 mW in all | release 1.4 build |
| idle standard-cell power | at most 15% of full load | 13.4% | `make metrics-power`, release 1.4 build |
| pass-through standard-cell and core power | at most 45% of full load | 35.1% and 31.0% (35.5% and 31.3% in release 1.3) | `make metrics-power`, release 1.4 build |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, release 1.4 build |
| static IR drop with BIST running | at most 1.6% per core rail | 0.221% VDD, 0.202% VSS | `make metrics-ir-bist`, release 1.4 build |
| utilization outside macros and halos | 53% at RTL freeze | 52.82% placed; 61.11% in the final database | `make metrics-utilization`, release 1.4 build |
| flops behind clock gates | at least 90% | 98.24% | `make metrics-clock-gating`, release 1.4 build |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, release 1.4 build |
| well rules on the real SRAM layout | no marker | none | `make drc-wells`, release 1.4 build |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check`, release 1.4 build |

What is closed and what is open:

- Closed: release 1.5: SIGNOFF PASS, 29 checks, every own check passing, TM2.bR without a marker on its chip GDS
  (runs/release-1.5.rst). Open for it: `signoff run --release` (not run), and an uninterrupted `make signoff` from
  empty (one ran beside the release build and had reached the chip GDS at 06:07 UTC, with no verdict).
- Closed: release 1.4 (commit c7310fd): SIGNOFF PASS with no pending row, every own check passing, its hand-off views
  and release run (runs/release-1.4.rst). Finding F-2 is closed in the RTL and in a signed-off layout, covered by
  `test=reset_cut` and `test=reset_held`. Its layout breaks TM2.bR twice (Known issues), which sign-off does not
  show.
- Closed: release 1.3 (commit dd9a62e) stays signed off, without the fix of F-2. Release 1.2 (commit 77b32d6) stays
  signed off and rebuilds: two `make signoff` builds from empty at two paths gave the same result at every stage
  (runs/rebuild-twice.rst, runs/release-1.2.rst). Both layouts have the core rings 2 um apart.
- Closed: release 1.4 builds from empty: a build folder that `make signoff` filled from empty at c7310fd gave
  SIGNOFF PASS, 29 checks, and every own check passed (runs/release-1.4.rst), in two `make` runs on one folder, the
  second keeping every stage.
- Open: RV-7 did not remove the cause of the fourth ECO round's port clock step, which added 86 buffers in release
  1.4; the port registers sit about 1.2 ns before the `vid_clk` mean because most sinks lie below three levels of
  clock gates. Sign-off's clocks check passes with the step and was not shown passing without it. A balance step
  for `vid_clk` at the tree was not tried.
- Noted: pass-through standard-cell power is 35.1% of full load's (33.6% in release 1.2), within the budget; the
  cause of the rise since release 1.2 was not looked into.
- Weakness found by a probe: a strict copy of the kit's antenna deck found two nets at cumulative ratios 200.5 and
  200.2 against 200 on release 1.4's chip GDS (runs/antenna-strict.rst); the sign-off help lets a ratio up to 220
  stand. It is not a sign-off check.
- CI (`.ci/run`): 11 of 11 steps in 14 min 36 s on a clean clone of 2a6512f with an empty HOME, at nice 10, while
  release 1.5's sign-off and a second build ran on the same machine; the new step is the TopMetal2 check's cases.
  The commits after 2a6512f change only records and documents.

## Known issues

Misses against the kit's rules or the project's own limits that sign-off does not show:

- `einbeck:drc:rule/TM2.bR`, 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0
  um': 2 markers on release 1.4's layout (commit c7310fd), at (2019.84, 339.82) and (2019.84, 1508.60), the middles
  of the south and north pairs of core rings, 10 um wide and 2 um apart over 3358.28 um. Every release before 1.5
  has the rings 2 um apart. Sign-off's drc runs the kit's deck, whose form of the rule finds no marker when the
  wide line is itself on TopMetal2 (runs/topmetal2-wide.rst), so it passed those layouts. Fixed in release 1.5 (no
  marker on its chip GDS, `make drc-topmetal2`). Release 1.4's chip GDS was not checked again on this machine; the
  two markers were found on a floorplan built with the old spacing, at the places reported.

## Tools

The project needs these tools on the machine, as they are installed here:

- `signoff`, the sign-off command that judges the design (its verdict SIGNOFF PASS is the only sign-off),
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in `$FLOW_HOME`,
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs, I/O pads),
- Verilator, KLayout, Python 3 with pytest.

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: model tests, testbench with mutants and coverage, flow through placement, early sign-off, floorplan and scan checks, the TopMetal2 check's cases |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench runs through `signoff` |
| `make place` | synthesis, floorplan with the pad ring and power grid, placement; each stage reruns only when its inputs change |
| `make gds` | the flow on to the clock tree, routing, six ECO rounds on the routed database (placement estimates; extracted parasitics; sizing by load and hold delay beside the late pins; each corner's extraction with sign-off's spread and the video port register clocks; all three corners on the routed wires with the scan chain ends' clocks and the `core_clk` latency spread; hold to 0.05 ns and drivers under 90% of their capacitance limit on sign-off's own extraction, each mode and corner) and the chip GDS with seal ring and fill |
| `make signoff` | `make gds`, then `signoff run` over every check with `--record` and, beside it, the own checks (`make metrics`), the scan shift, the well rules on the real SRAM layout (`make drc-wells`) and the TopMetal2 wide-line space (`make drc-topmetal2`) on the final database, their lines printed at the end |
| `make drc-topmetal2` | the kit's rule TM2.bR, which sign-off's drc does not report, measured on the chip GDS; `make drc-topmetal2-cases` shows it failing on a bad case (a CI step) |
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
