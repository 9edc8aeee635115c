`timescale 1ns/1ps

module power_bench;

  einbeck_tb tb ();

  // WINDOW
  // The window is a number of whole input lines, counted as the testbench counts them from the start of the stream.
  int     from_line = -1;
  int     lines = 0;
  string  trace = "";
  bit     in_window = 1'b0;
  longint core_cycles = 0;
  int     transfers = 0;
  real    window_start = 0.0;
  bit     enabled = 1'b0;                         // CONTROL.ENABLE written by the host before the window

  initial begin
    if (!$value$plusargs("window_from=%d", from_line) || !$value$plusargs("window_lines=%d", lines)
        || !$value$plusargs("trace=%s", trace) || from_line < 1 || lines < 1) begin
      $display("POWER WINDOW ERROR: +window_from, +window_lines and +trace must be given");
      $finish;
    end
    wait (tb.source_line == from_line);
    window_start = $realtime;
    enabled = tb.shadow[tb.CONTROL][0];
    $dumpfile(trace);
    $dumpvars(0, power_bench.tb.dut);
    in_window = 1'b1;
    wait (tb.source_line == from_line + lines);
    in_window = 1'b0;
    report_window();
    $finish;
  end

  always @(negedge tb.clk_core) begin
    if (in_window) core_cycles++;
  end

  always @(negedge tb.spi_cs_n) begin
    if (in_window) transfers++;
  end

  // MACRO ENABLES
  // power_macros.svh is written for the netlist at hand and counts, for each macro, the core cycles in which
  // its A_MEN is high at the falling clock edge.
  `include "power_macros.svh"

  task automatic report_window();
    $display("POWER WINDOW lines %0d to %0d, %0.3f ns to %0.3f ns, %0d core cycles", from_line, from_line + lines - 1,
             window_start, $realtime, core_cycles);
    $display("POWER WINDOW spi transfers %0d, bench errors %0d, output lines compared %0d, enabled %0d", transfers,
             tb.errors, tb.output_lines, enabled);
    report_macros();
  endtask

endmodule
