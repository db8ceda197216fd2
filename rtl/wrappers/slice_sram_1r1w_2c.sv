// Simple dual-port SRAM with the write and read ports on separate clocks.
module slice_sram_1r1w_2c #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit BLOCK = 1'b0                    // FPGA: block RAM even when shallow
) (
  // WRITE PORT
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,

  // READ PORT
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // The read register holds its word while rd_en is low.
  if (BLOCK) begin : g_block
    (* ram_style = "block" *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en) memory[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en) rd_data <= memory[rd_addr];
  end else begin : g_any
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en) memory[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en) rd_data <= memory[rd_addr];
  end

`ifndef SYNTHESIS
  always @(posedge wr_clk)
    if (wr_en && int'(wr_addr) >= DEPTH)
      $error("slice_sram_1r1w_2c: write address %0d out of range", wr_addr);
`endif

endmodule
