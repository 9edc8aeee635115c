// Reset synchronizers, soft resets, video clock watchdog and the forwarded video clock.
module clk_rst (
  input  logic clk_core,
  input  logic vid_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cfg_core_reset,
  input  logic cfg_video_reset,
  output logic core_rst_n,
  output logic core_por_n,
  output logic vid_rst_n,
  output logic vid_por_n,
  output logic video_lost,
  output logic vid_clk_out
);

  // POWER-ON RESETS
  reset_sync u_core_por (
    .clk        (clk_core),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_por_n)
  );

  reset_sync u_vid_por (
    .clk        (vid_clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (vid_por_n)
  );

  // SOFT RESETS
  // The requests are registered so that each synchronizer's asynchronous input comes from one flip-flop and
  // cannot glitch. Both registers clear with core_por_n, which holds the pipelines in reset until they release.
  logic core_hold_n;
  logic vid_hold_n;

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      core_hold_n <= 1'b0;
      vid_hold_n <= 1'b0;
    end else begin
      core_hold_n <= !(cfg_core_reset | video_lost);
      vid_hold_n <= !(cfg_video_reset | video_lost);
    end
  end

  reset_sync u_core_reset (
    .clk        (clk_core),
    .async_rst_n(core_hold_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_vid_reset (
    .clk        (vid_clk),
    .async_rst_n(vid_hold_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (vid_rst_n)
  );

  // VIDEO CLOCK WATCHDOG
  logic       video_tick;
  logic       tick_sync;
  logic       tick_last;
  logic       tick_edge;
  logic [5:0] quiet_cycles;                      // core cycles since the last video edge
  logic [3:0] restart_edges;                     // video edges seen while lost
  logic       clock_stopped;
  logic       clock_back;

  always_ff @(posedge vid_clk or negedge vid_por_n) begin
    if (!vid_por_n) begin
      video_tick <= 1'b0;
    end else begin
      video_tick <= !video_tick;
    end
  end

  sync_bit u_tick_sync (
    .clk     (clk_core),
    .rst_n   (core_por_n),
    .async_in(video_tick),
    .sync_out(tick_sync)
  );

  assign tick_edge = tick_sync ^ tick_last;
  assign clock_stopped = !tick_edge & (quiet_cycles == 6'd63);
  assign clock_back = tick_edge & (restart_edges == 4'd15);

  always_ff @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      tick_last <= 1'b0;
      quiet_cycles <= '0;
      restart_edges <= '0;
      video_lost <= 1'b0;
    end else begin
      tick_last <= tick_sync;

      if (tick_edge) begin
        quiet_cycles <= '0;
      end else if (!clock_stopped) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end

      if (!video_lost | clock_stopped) begin
        restart_edges <= '0;
      end else if (tick_edge) begin
        restart_edges <= restart_edges + 1'b1;
      end

      // Scan clocks each domain alone, so the watchdog stays quiet in test mode
      if (clock_stopped) begin
        video_lost <= !test_mode;
      end else if (clock_back) begin
        video_lost <= 1'b0;
      end
    end
  end

  // FORWARDED CLOCK
  assign vid_clk_out = vid_clk;

endmodule
