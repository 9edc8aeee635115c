// SPI mode 0 slave that holds each command for the core clock domain.
module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic [6:0]  held_addr,         // address of the last command
  output logic [15:0] held_data,         // data of the last completed write
  output logic        write_toggle,
  output logic        read_toggle,
  input  logic        read_ack,          // core clock, equals read_toggle once read_data is loaded
  input  logic [15:0] read_data          // core clock
);

  // FRAME RESET
  // Raising cs_n clears the frame logic, which drops a broken transfer. In test mode rst_n alone
  // resets it, because scan must control every flop.
  logic frame_rst_n;

  assign frame_rst_n = test_mode ? rst_n : rst_n & !cs_n;

  // BIT COUNT
  localparam logic [4:0] COMMAND_LAST = 5'd7;
  localparam logic [4:0] DATA_LAST = 5'd23;
  localparam logic [4:0] FRAME_DONE = 5'd24;

  logic [4:0] bit_count;                 // rising edges so far, saturating
  logic       command_end;
  logic       data_end;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != FRAME_DONE) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  assign command_end = bit_count == COMMAND_LAST;
  assign data_end = bit_count == DATA_LAST;

  // SHIFT REGISTER
  logic [14:0] shift;
  logic        reading;
  logic        read_load;
  logic        answered;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      reading <= 1'b0;
    end else if (command_end) begin
      reading <= shift[6];
    end
  end

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (read_load) begin
      shift <= read_data[14:0];
    end else begin
      shift <= {shift[13:0], mosi};
    end
  end

  // MISO
  // The read word is loaded at the last turnaround edge only once the core has answered.
  logic answered_toggle;

  sync_bit u_ack_sync (
    .clk      (sclk),
    .rst_n    (rst_n),
    .async_in (read_ack),
    .sync_out (answered_toggle)
  );

  assign answered = answered_toggle == read_toggle;
  assign read_load = data_end && reading && answered;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else if (read_load) begin
      miso <= read_data[15];
    end else begin
      miso <= reading && bit_count == FRAME_DONE && shift[14];
    end
  end

  // HELD COMMAND
  // Reset by rst_n alone. cs_n may rise right after the last falling edge of a write, and the
  // write must neither be lost nor toggle twice.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      held_addr <= '0;
    end else if (command_end) begin
      held_addr <= {shift[5:0], mosi};
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
    end else if (command_end && shift[6]) begin
      read_toggle <= !read_toggle;
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else if (data_end && !reading) begin
      held_data <= {shift, mosi};
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
    end else if (data_end && !reading) begin
      write_toggle <= !write_toggle;
    end
  end

endmodule
