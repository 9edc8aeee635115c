`timescale 1ns/1ps

module reset_sim_bench;

  localparam real CORE_PERIOD = 10.0;
  localparam real VIDEO_PERIOD = 18.518;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 16;              // core cycles after the release before outputs are judged
  localparam int RUN_CYCLES = 256;

  // PINS
  logic       clk_core = 1'b0;
  logic       vid_clk_i = 1'b0;
  logic       rst_n;                             // unknown until the first edge, as at power-up
  logic [7:0] vid_prev = 8'h80;
  logic [7:0] vid_next = 8'h10;
  logic [7:0] vid_vec = 8'h00;
  logic [1:0] vid_phase = 2'b00;
  wire  [7:0] vid_out;
  wire        vid_clk_o;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;

  einbeck dut (
    .vid_clk_i (vid_clk_i),
    .vid_prev  (vid_prev),
    .vid_next  (vid_next),
    .vid_vec   (vid_vec),
    .vid_phase (vid_phase),
    .vid_out   (vid_out),
    .vid_clk_o (vid_clk_o),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .bist_done (bist_done)
  );

  // CLOCKS
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(VIDEO_PERIOD / 2) vid_clk_i = ~vid_clk_i;
  end

  // OUTPUTS
  // Every control output is sampled at both edges of both clocks once the reset has acted.
  bit judging = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  task automatic sample_outputs();
    if (!judging) return;
    samples++;
    // Icarus reports these pins unknown when they are tested as one concatenation, so each is tested alone.
    if ($isunknown(vid_out) || $isunknown(vid_clk_o) || $isunknown(spi_miso) || $isunknown(irq)
        || $isunknown(bist_done)) begin
      unknown_samples++;
      if (unknown_samples <= 5)
        $display("X output at %0.3f ns: vid_out %b vid_clk_o %b spi_miso %b irq %b bist_done %b", $realtime, vid_out,
                 vid_clk_o, spi_miso, irq, bist_done);
    end
  endtask

  always @(clk_core) sample_outputs();
  always @(vid_clk_i) sample_outputs();

  // REGISTERS
  int unknown_registers = 0;
  int registers = 0;

  task automatic check_register(input string name, input bit unknown);
    registers++;
    if (unknown) begin
      unknown_registers++;
      $display("X register %s", name);
    end
  endtask

  `include "reset_registers.svh"

  // SEQUENCE
  // The asynchronous resets act on the edge of rst_n, so domains whose clock is stopped need it to fall.
  initial begin
    #0.5 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.0 rst_n = 1'b1;
    $display("rst_n rises at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #1.0 judging = 1'b1;
    repeat (RUN_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    judging = 1'b0;
    check_registers();
    $display("outputs: %0d samples from %0d core cycles after the release, %0d unknown", samples, SETTLE_CYCLES,
             unknown_samples);
    $display("registers: %0d checked %0d core cycles after the release, %0d unknown", registers, RUN_CYCLES,
             unknown_registers);
    if (samples > 0 && unknown_samples == 0 && registers > 0 && unknown_registers == 0) $display("RESET SIM PASS");
    else $display("RESET SIM FAIL");
    $finish;
  end

endmodule
