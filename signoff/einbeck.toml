include = "signoff/einbeck.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/orfs/results/ihp-sg13g2/einbeck"

# The routed database is repaired in six ECO rounds, the flow's variants eco, eco_extracted, eco_final, eco_close,
# eco_trim and eco_hold, and the chip GDS with seal ring and fill is made from the sixth.
[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco_hold/6_final.odb"
gds = "$results/eco_hold/einbeck.gds"

# DRC
# The kit's main deck, its density rules and its extra rules (the maximal deck) run. On the chip GDS of run
# signoff-empty the extra rules found no marker and the drc check took 94 minutes on a loaded machine, within the
# time-outs at patience 4 (runs/drc-extra.rst). A release over 10,000 cells leaves the extra rules out, whatever
# this key says.
[decks]
density = true
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SCAN
# Every flop becomes a scan flop and the chains are stitched after placement. The chain ends are ORed into the
# output pads behind the top's select, so with test_mode and scan_en low every output keeps its function.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chain stitching and the scan-out select are added by the flow after synthesis"

# PAD OUTPUTS
[[timing.macro_pin]]
name = ["gen_vid_out*u_out/pad", "u_vid_clk_o/pad", "u_spi_miso/pad", "u_irq/pad", "u_bist_done/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty limit of 2.1 pF but within their delay tables, which reach 15 pF"

# POWER
# Each rail is fed at the pad end of the straps that join the core ring to its six pads. The points follow the
# pad positions of flow/floorplan.py for the 1850 um die of the RTL freeze.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 283.5, 485.0], ["TopMetal2", 283.5, 705.0], ["TopMetal2", 532.0, 1566.5],
               ["TopMetal2", 2232.0, 1566.5], ["TopMetal2", 3756.5, 485.0], ["TopMetal2", 3756.5, 705.0]]
sources.VSS = [["TopMetal2", 302.0, 375.0], ["TopMetal2", 302.0, 595.0], ["TopMetal1", 957.0, 1548.0],
               ["TopMetal1", 2655.0, 1548.0], ["TopMetal2", 3738.0, 375.0], ["TopMetal2", 3738.0, 595.0]]
# The timer weights the SRAMs' state-dependent clock energy by the product of the enables' mean duties, which misses
# that the bank clocks are gated around each access (0.23 mW for all nine in run signoff-eco2). Each figure is the
# power counted from the accesses in the full-load window with the typical Liberty's energies, less the timer's own
# figure for that window (doc/power.rst, SRAM power).
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.697
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.018

# CLOCK CROSSINGS
# The three pad clocks are asynchronous. Control crosses through two-flop synchronizers, data through the FIFOs'
# words and the SPI side's held registers, which the synchronized signals qualify.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out_fmt.u_buffer.rd_gray", "u_core.u_out_fmt.u_buffer.wr_gray",
        "u_core.u_vid_in.u_input_fifo.rd_gray", "u_core.u_vid_in.u_input_fifo.wr_gray",
        "u_core.u_vid_in.u_vector_fifo.rd_gray", "u_core.u_vid_in.u_vector_fifo.wr_gray"]
reason = "Gray pointers of the three FIFOs. Synthesis merges the equal top bits of the vector FIFO's Gray and binary write counts, and in this netlist the merged flop keeps the Gray name"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_slave.write_toggle", "u_core.u_spi_regs.u_slave.read_toggle",
        "u_core.u_spi_regs.read_ack"]
reason = "SPI write and read requests and the read acknowledge are toggles, each changed once per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.video_tick", "u_core.u_out_fmt.underflow_toggle", "u_core.u_spi_regs.cfg_enable"]
reason = "the video clock watchdog's tick, the output underflow event as a toggle, and the ENABLE bit, which changes only by an SPI write"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_slave.*"]
reason = "the SPI side has no clock of its own while idle: the host keeps spi_sclk still until 80 ns after rst_n rises, so its registers leave reset with no clock edge near"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clk_rst.u_core_reset.stage2", "u_core.u_clk_rst.u_vid_reset.stage2",
        "u_core.u_clk_rst.vid_hold_n"]
to = ["u_core.u_clk_rst.*", "u_core.u_vid_in.u_vector_fifo.*", "u_core.u_out_fmt.u_buffer.u_wr_reset.*"]
reason = "the chip reset and the domain resets enter each domain through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fmt.u_buffer.gen_word[*].word", "u_core.u_vid_in.u_input_fifo.gen_word[*].word",
        "u_core.u_vid_in.u_vector_fifo.gen_word[*].word"]
reason = "FIFO words are read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_slave.held_addr", "u_core.u_spi_regs.u_slave.held_data"]
reason = "a completed SPI write or read holds its address and data until the core has taken the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data"]
reason = "the read word is loaded into the SPI shift register only once the synchronized acknowledge equals the request"
