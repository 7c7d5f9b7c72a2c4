// Two-port register-file macro wrapper, with a clock gate on each of the macro's clock pins

module qrd_sram_1r1w #(
  parameter int DEPTH = 64,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     force_on,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  // The macro acts at a rising edge only when its enable is high, so a gate that passes that edge only then changes
  // nothing that the macro does, and saves the energy of every edge it would have ignored. Each gate latches its enable
  // in the low phase before the edge, is held open in scan shift and while reset is held, and is strong enough to drive
  // the macro's clock pin within its input transition.
  logic read_clock_enable;
  logic write_clock_enable;
  logic read_clk;
  logic write_clk;

  assign read_clock_enable  = read_enable | force_on;
  assign write_clock_enable = write_enable | force_on;

  ICGx8DC_ASAP7_75t_L u_read_icg (
    .CLK  (clk),
    .ENA  (read_clock_enable),
    .SE   (scan_en),
    .GCLK (read_clk)
  );

  ICGx8DC_ASAP7_75t_L u_write_icg (
    .CLK  (clk),
    .ENA  (write_clock_enable),
    .SE   (scan_en),
    .GCLK (write_clk)
  );

  if (DEPTH == 128) begin : macro
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : macro
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule
