# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout, release 1.5](runs/release-1.5.png)

## Status

**Release 1.5 (commit f8a98ae, flow inputs of 2a6512f) is signed off.** On its build, `make signoff THREADS=14
FLOW_THREADS=14 METRICS_THREADS=3 SIGNOFF_THREADS=11` gave SIGNOFF PASS, 29 checks, and every own check passed
(runs/release-1.5.rst). The thread count is part of the command: another count gives another database.

The releases, as integration sees them (doc/integration.rst):

- 1.5 (commit f8a98ae): the two core rings stand 5 um apart on TopMetal1 and TopMetal2, as the kit's rule TM2.bR
  asks, and the outer ring lies 3 um further out. Pins, timing at the pins and the pad ring are unchanged. A new own
  check, `make drc-topmetal2`, measures TM2.bR on the chip GDS in `make signoff`, and its cases run in CI.
- 1.4 (commit c7310fd): finding F-2 fixed: a field that `VIDEO_RESET` cuts ends once the output line in production
  has been produced; `FIELD_ACTIVE` and `PIPELINE_CLOCK` then fall, and BIST runs with `VIDEO_RESET` held or
  released, with no `CORE_RESET` pulse (doc/design_review.rst, F-2; interface note, Registers; integration note,
  Memory BIST). The sixth ECO round also sizes up the driver of every pin over 90% of its transition limit on
  sign-off's own extraction. The interface note states ten behaviours at the pins that it left open; none of them
  changed in the RTL.
- 1.3 (commit dd9a62e) and 1.2 (commit 77b32d6): without the fix of F-2.

The six ECO rounds are stages of the flow, and all of them ran in release 1.5's build; no script or patch of an
earlier ECO or metal change stands outside its layout.

Every figure in the table below was read on release 1.5's build (flow inputs of 2a6512f): from sign-off's report of
its `make signoff`, named by the sign-off check, or from the own checks that `make signoff` runs beside it, named
by their `make` target.

| target | specification | measured | release 1.5 build, read from |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,798 logic cells, 38,662 with buffers and ties | sign-off `size` |
| throughput, workload line | at most 2880 core cycles | 1404 (`bench_line_cycles`, the `FIGURE line_cycles` of `test=workload`) | sign-off `bench` |
| throughput, slowest interpolated line | at most 2880 core cycles | 1434 in `test=stalls` (`bench_max_line_cycles`); the output buffer's margin with the stall pattern was not measured on this build (doc/verification.rst, Longest line and buffer margin) | sign-off `bench` |
| testbench | every run passes | 17 of 17 items pass, 14 cases in 12 runs | sign-off `bench` |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30) and 90.0% (18 of 20) caught; the four survivors are listed in doc/verification.rst | sign-off `mutants` |
| coverage (also in CI) | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage` |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 pass | sign-off `gatesim` |
| equivalence, RTL match, structure | proved, clean | pass, 6 items each; compared with `scan_en` and `test_mode` at 0 | sign-off `equiv`, `rtl`, `structure` |
| crossings | listed and structured | 12 of 12 | sign-off `crossings` |
| setup, slow corner, func and bist | no negative slack | +0.749 ns (typical +4.423 ns, fast +6.421 ns) | sign-off `slack` |
| hold, every mode | no negative slack | worst of func, shift and bist: +0.057 ns slow, +0.089 ns typical, +0.057 ns fast | sign-off `slack` |
| clocks | port registers within 3% of the period of the mean (1.2 ns in shift); clock-pin slew at most 150 ps | 27 of 27; worst port register 0.225 ns from the mean in func (`vid_clk`, slow), 0.280 ns in shift (`core_clk`); clock-pin slew 140.6 ps | sign-off `clocks` |
| slew and capacitance | Liberty's limits | met, 28 of 28 items | sign-off `electrical` |
| core_clk latency spread | at most 1.0 ns (specification, clocking) | 0.859 ns | `make metrics-clock-latency` |
| routing, antenna, grid, placement, macros | clean | pass; 0 router violations, 0 opens, 0 shorts | sign-off `routing`, `antenna`, `grid`, `placement`, `macros` |
| DRC with density | clean | 0 markers with the kit's extra rules (drc 8223 s); 46 markers where a bond pad meets its I/O cell (Pad.fR_M2), inside the kit's cells, noted and not counted | sign-off `drc` |
| TopMetal2 wide-line space, TM2.bR | 5 um (the kit's layout rules, section 5.25 TopMetal2) | no marker on the chip GDS (131 TopMetal2 polygons) | `make drc-topmetal2` |
| LVS | clean | 25 of 25 items | sign-off `lvs` |
| static IR drop, workload | at most 1.6% per core rail | 0.099% VDD, 0.130% VSS | sign-off `ir` |
| power, interpolated workload | reported | 34.339 mW in all | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 13.4% | `make metrics-power` |
| pass-through standard-cell and core power | at most 45% of full load | 35.1% and 31.0% | `make metrics-power` |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable` |
| static IR drop with BIST running | at most 1.6% per core rail | 0.221% VDD, 0.205% VSS | `make metrics-ir-bist` |
| utilization outside macros and halos | 53% at RTL freeze | 52.82% placed; 61.12% in the final database | `make metrics-utilization` |
| flops behind clock gates | at least 90% | 98.24% | `make metrics-clock-gating` |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset` |
| well rules on the real SRAM layout | no marker | none | `make drc-wells` |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist, 256 bits each | `make scan-check` |

What is closed and what is open:

- Closed: release 1.5, on one build folder that three `make` runs filled from empty in a checkout of 2a6512f's
  flow inputs (`make floorplan`, `make gds`, `make signoff`, the last keeping every stage by its stamps); `make
  handoff` wrote its views from that build (runs/release-1.5.rst).
- Open: release 1.5's release run: `signoff run --release` was not run on it, so the record check against
  `runs/signoff.csv` has not been seen on this release.
- Open: an uninterrupted `make signoff` from empty for release 1.5. One, in a fresh clone of 2a6512f, made the
  release build's final database (the same checksum) and a chip GDS with the same cells and shapes, written in
  another order; it was stopped during sign-off and has no verdict.
- Closed: release 1.4 (commit c7310fd): SIGNOFF PASS with no pending row, every own check, its hand-off views and
  release run (runs/release-1.4.rst); a build folder that `make signoff` filled from empty at c7310fd, in two `make`
  runs, gave the same verdict. Release 1.3 (commit dd9a62e) and release 1.2 (commit 77b32d6) stay signed off;
  release 1.2 gave the same result at every stage in two builds from empty at two paths (runs/rebuild-twice.rst).
- Open: RV-7 did not remove the cause of the fourth ECO round's port clock step, which added 84 buffers in release
  1.5: before the step, the video port registers are clocked about 1.2 ns before the `vid_clk` mean, because most
  of that clock's sinks lie below three levels of clock gates (runs/release-1.3.rst). Sign-off's clocks check
  passes with the step and was not shown passing without it. A balance step for `vid_clk` at the tree was not
  tried.
- Noted: pass-through standard-cell power is 35.1% of full load's (33.6% in release 1.2), within the budget; the
  cause of the rise since release 1.2 was not looked into.
- Weakness found by a probe: a strict copy of the kit's antenna deck found two nets at cumulative ratios 200.5 and
  200.2 against 200 on release 1.4's chip GDS (runs/antenna-strict.rst); the sign-off help lets a ratio up to 220
  stand. It is not a sign-off check, and it was not run on release 1.5's chip GDS.
- CI (`.ci/run`): 11 of 11 steps in 13 min 10 s on a clean clone of b2cc235 with an empty HOME, at nice 10. The
  commits after 2a6512f change only records and documents.

## Known issues

Misses against the kit's rules or the project's own limits that sign-off does not show:

- `einbeck:drc:rule/TM2.bR`, 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0
  um': 2 markers on release 1.4's layout (commit c7310fd), at (2019.84, 339.82) and (2019.84, 1508.60), the middles
  of the south and north pairs of core rings, 10 um wide and 2 um apart over 3358.28 um; every release before 1.5
  has the rings 2 um apart. Sign-off's drc does not report the rule (runs/topmetal2-wide.rst). Fixed in release
  1.5 (table above). Release 1.4's own chip GDS was not checked again; the two markers were found on a
  floorplan built with the old spacing, at the places reported.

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
| `make drc-topmetal2` | the kit's rule TM2.bR measured on the chip GDS (Known issues); `make drc-topmetal2-cases` shows it failing on a bad case (a CI step) |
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
