# einbeck

einbeck is a 100 Hz up-converter for 625-line standard-definition video on IHP SG13G2. A companion chip sends it the
previous and next input fields as BT.656 streams at 54 MHz, one motion vector for every 8x4 block and two field-phase
flags. einbeck passes original fields through and builds interpolated fields from a weighted median of ten
motion-compensated candidates, sorted by a pipelined compare-exchange network at 100 MHz. It holds 20 lines of each
field in eight 1024x64 SRAMs, four block rows of vectors in a 512x16 SRAM, and sits in a ring of 70 pads. A host
configures it over SPI.

![placed layout](runs/place-scan.png)

## Status

Figures come from the runs named, on the commit given; runs/ holds each record. Power and utilization figures are
estimates until the routed netlist exists.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| size at first synthesis | about 31,000 cells | 30,869 logic cells with CANDIDATES = 10 | synth-first, b0426df |
| throughput, slowest interpolated line | at most 2880 core cycles | 1412 (`FIGURE line_cycles`) | testbench workload, c705410 |
| testbench | every run passes | 11 of 11 runs pass | `signoff --only bench`, 72cfd16 |
| mutants | 26 of 30 and 14 of 20 caught | passed; 8 survivors listed in doc/verification.rst | CI run, 72cfd16 |
| coverage | 90% of lines and branches | 98.9% lines, 97.0% branches | `signoff --only coverage`, 72cfd16 |
| placed timing, slow corner, scan, 5% OCV | `core_clk` no worse than -0.5 ns, others met | `core_clk` +0.535 ns, `vid_clk` +7.43, `spi_clk` +11.04 | place-scan, 20164e5 with the reset fix of c705410 |
| SRAM read path / freeze to `A_MEN` | positive slack | +1.69 ns / +4.78 ns | place-scan |
| scan shift through every chain | all ten chains | 10 of 10 chains shift | place-scan |
| utilization outside macros and halos | 53% at RTL freeze | 47.5% at placement | place-scan |
| flops behind clock gates | at least 90% | 97.8% | place-scan |
| idle standard-cell power | at most 15% of full load | 10.8% placed, 24.5% with the clock tree (miss) | scripts/power.py, placed and clock-tree databases |
| pass-through standard-cell and core power | at most 45% of full load | 27.6% and 27.2% placed, 37.3% and 36.8% with the clock tree | scripts/power.py |
| line-buffer macro enable in pass-through | under 5% of core cycles | 2.81% for the busiest bank | scripts/macro_enable.py |
| clock tree and routing | no overflow, timing met, clean routing | 0 overflow; setup WNS -0.77 ns, TNS -18.74 ns at global route (flow constraints); detailed route 0 router violations, 2 antenna violations left | route-first, 72cfd16 |
| static IR drop | 1.6% per core rail at the workload's power | not measured yet | |
| timing in func, shift, bist at slow and fast corners, DRC, LVS | sign-off passes | not run yet | |

The design is not signed off. What is closed and what is open:

- Closed: specification, interface note, design review table, reference model and cases; the full RTL at full size;
  the testbench with all runs passing against the model; mutants and coverage above their bars; constraints for the
  three modes; the flow through placement with the pad ring, macro rows, power grid and scan chains; placed timing
  within the target; CI (`.ci/run`).
- Open: timing closure after the clock tree (-0.77 ns at global route), two antenna violations, finish, seal ring
  and GDS;
  the whole sign-off run (timing in every mode and corner with extracted parasitics, power, IR, DRC, LVS, gate-level
  simulation, equivalence, crossings); idle power with the clock tree (24.5% of full load against 15%, listed in
  signoff/pending); a static IR run with BIST activity; better tests
  for the eight surviving mutants; the output buffer's margin for evenly stalled 2880-cycle lines (it holds about 2820);
  RTL freeze and the final die outline.

## Tools

The project needs these tools on the machine, as they are installed here:

- `signoff`, the sign-off command that judges the design (its verdict SIGNOFF PASS is the only sign-off),
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in `$FLOW_HOME`,
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs, I/O pads),
- Verilator, KLayout, Python 3 with pytest.

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: model tests, testbench with mutants, flow through placement, early sign-off, floorplan checks |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench runs through `signoff` |
| `make place` | synthesis, floorplan with the pad ring and power grid, placement; each stage reruns only when its inputs change |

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
