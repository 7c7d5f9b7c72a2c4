// Operand register file

module qrd_regfile #(
  parameter int READ_PORTS = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       force_on,
  input  logic [READ_PORTS-1:0][5:0]  read_address,
  output logic [READ_PORTS-1:0][31:0] read_data,
  input  logic [3:0]       write_enable,
  input  logic [3:0][5:0]  write_address,
  input  logic [3:0][31:0] write_data
);

  localparam int WORDS = 48;
  localparam int WRITE_PORTS = 4;

  logic [31:0] stored [WORDS];

  // Storage, one gated word each
  for (genvar w = 0; w < WORDS; w++) begin : word
    logic [WRITE_PORTS-1:0] hit;
    logic [WRITE_PORTS-1:0] select;
    logic [31:0]            next_data;
    logic                   word_clk;
    logic [31:0]            storage_q;

    // Decode the writes, lowest port first
    always_comb begin
      for (int p = 0; p < WRITE_PORTS; p++) begin
        hit[p] = write_enable[p] && (write_address[p] == 6'(w));
      end
    end

    always_comb begin
      select = '0;
      for (int p = WRITE_PORTS - 1; p >= 0; p--) begin
        if (hit[p])
          select = WRITE_PORTS'(1) << p;
      end
    end

    always_comb begin
      next_data = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        next_data = next_data | ({32{select[p]}} & write_data[p]);
      end
    end

    qrd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .force_on  (force_on),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage_q <= next_data;
    end

    assign stored[w] = storage_q;
  end

  // Read selects
  always_comb begin
    for (int p = 0; p < READ_PORTS; p++) begin
      read_data[p] = '0;
      if (read_address[p] < 6'(WORDS))
        read_data[p] = stored[read_address[p]];
    end
  end

endmodule
