# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![chip layout](runs/signoff-eco2.png)

## Status

The design is not signed off. Figures come from run `signoff-eco2` unless another is named: the design rebuilt
from the floorplan by `make` with the flow at commit 02465c9 (pad ring fixes, clock leaf split after the tree, and
the second ECO round on extracted parasitics in the chain to the chip GDS), then `make signoff`, which ran the
sign-off command whole with `--record` (runs/signoff-eco2.rst). Its verdict is FAIL: besides the open items of
signoff/pending, two slew misses at the typical corner were not yet on that list when it ran. They are now. The
sign-off configuration leaves out the kit's extra DRC rules, as a release does above 10,000 cells
(runs/signoff-rerun.rst).

RTL freeze: the RTL is frozen at commit 9f5740f, the last change to `rtl/`. The die is 4040 x 1850 um
(`die_area_um2` 7,474,000), from 53% utilization of the placed cell area outside macros and halos. From here on an
RTL change needs a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size | about 31,000 cells, at most 62,000 | 30,494 logic cells, 38,294 with buffers and ties | signoff-eco2 |
| throughput, slowest interpolated line | at most 2880 core cycles | 1412 (pan 1355) (`FIGURE line_cycles`) | signoff-eco2 |
| testbench | every run passes | 11 of 11 runs pass | signoff-eco2 |
| mutants | 85% of 30, 70% of 20 in control logic | passed: 86.7% and 85.0% caught; the survivors are listed in doc/verification.rst | signoff-eco2 |
| coverage (in CI) | 90% of lines and branches | 98.9% of lines, 98.3% of branches | signoff-eco2 |
| gate-level simulation | every run on the synthesized and final netlists | 22 of 22 pass, from three random starts and all ones | signoff-eco2 |
| equivalence, RTL match, structure, crossings | proved, clean, listed | pass | signoff-eco2 |
| setup, slow corner, func and bist | no negative slack | -1.224 ns, 15 of 17,172 endpoints (bank column busy flags to the SRAM address of column 7 and to clock gate enables, behind a `sg13g2_buf_1` fanout buffer with a 2.06 ns slew) | signoff-eco2 |
| hold, func and bist | no negative slack | -0.013 ns slow, 1 endpoint; typical and fast met | signoff-eco2 |
| hold, shift | no negative slack | -0.117 ns slow (2 endpoints), -0.032 ns typical (1), `vid_prev[6]` to a core chain's first scan input | signoff-eco2 |
| video output hold against `vid_clk_o` | no negative slack | met at every corner, with three delay cells on each data pad | signoff-eco2 |
| clock-pin slew at typical | at most 150 ps | 151.0 ps worst, 1 of 7,813 pins over (365.9 ps and 90 pins in signoff-make) | signoff-eco2 |
| slew and capacitance | Liberty's limits | 9 pins over slew at the slow corner and 2 at typical (0.837 ns against 0.595 ns at the SRAM BIST address pins), 10 over capacitance (326.9 fF) | signoff-eco2 |
| routing, antenna, grid, placement, macros | clean | pass | signoff-eco2 |
| DRC with density, LVS | clean | LVS passes (25 of 25 items; macros and pads as black boxes). DRC: 69 markers counted, `NW.b1` 68 inside the vector store's array (cause not settled) and `TM1.b` 1 beside a north pad strap; 46 pad exit markers noted by the command and not counted; front-end and density clean. The kit's extra rules are not run | signoff-eco2 |
| static IR drop, workload | at most 1.6% per core rail | 1.21 mV on VDD (0.10%), 1.44 mV on VSS (0.12%), fed at the six pad points of each rail | signoff-eco2 |
| power, interpolated workload | reported | 29.0 mW (17.2 mW of it in the pads), the sum over every instance in the run's power/instances.tsv | signoff-eco2 |
| idle standard-cell power | at most 15% of full load | 20.6% (3.261 of 15.796 mW), miss | `make metrics-power`, signoff-eco2 |
| pass-through standard-cell and core power | at most 45% of full load | 35.5% and 35.0% | `make metrics-power`, signoff-eco2 |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | `make metrics-macro-enable`, signoff-eco2 |
| static IR drop with BIST running | at most 1.6% per core rail | 0.194% VDD, 0.201% VSS | `make metrics-ir-bist`, signoff-eco2 |
| utilization outside macros and halos | 53% at RTL freeze | 52.56% placed; 60.57% in the final database | `make metrics-utilization`, signoff-eco2 |
| flops behind clock gates | at least 90% | 97.80% | `make metrics-clock-gating`, signoff-eco2 |
| reset, four-state | no control output unknown after reset | 0 unknown outputs, 0 unknown registers | `make metrics-reset`, signoff-eco2 |
| scan shift through every chain | all ten chains | 10 of 10 on the final netlist | `scripts/scan_shift.py`, signoff-eco2 |

What is closed and what is open:

- Closed: specification, interface note, design review table, reference model and cases; the frozen RTL; the
  testbench with every run passing on the RTL and on both netlists; mutants and coverage above their bars, with
  coverage in CI; crossings, equivalence and the RTL match; the flow from RTL to a routed, filled GDS with seal ring;
  the flow from an empty build folder by `make`; scan through every chain; LVS; static IR drop with the workload and
  with BIST; pass-through power, macro enable duty, utilization, clock gating and reset; CI in about 22 minutes.
- Open, each listed in signoff/pending with its figure: setup at 15 endpoints (-1.224 ns); hold at 1 endpoint in
  func and bist (-0.013 ns) and 2 in shift (-0.117 ns); clock-pin slew at 1 register (151.0 ps); slew at 9 pins and
  capacitance at 10; idle power (20.6% of full load against 15%); DRC (69 markers, `NW.b1` at the vector store not
  understood). The kit's extra DRC rules are not run.
- Next: the worst setup path runs through a `sg13g2_buf_1` fanout buffer that the second ECO round's design
  repair added with a 2.06 ns slew (repair within the cell's footprint is the likely reason it stayed that small),
  so an ECO that sizes it up, and delay chains sized at the slow corner's real 0.55 to 0.69 ns a cell, should close most of setup and
  hold. The idle power needs a smaller always-on clock tree. The output buffer's margin for evenly stalled
  2880-cycle lines (about 2820) stays as the specification states it.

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
| `make gds` | the flow on to the clock tree, routing, two ECO rounds on the routed database (placement estimates, then extracted parasitics) and the chip GDS with seal ring and fill |
| `make signoff` | `make gds`, then `signoff run` over every check, the own checks (`make metrics`) and the scan shift on the final database |
| `make metrics` | the own checks: four-state reset, utilization, clock gating, power of the three workloads, macro enable duty, IR drop with BIST |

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
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
