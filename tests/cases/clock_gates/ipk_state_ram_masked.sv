// State memory with its address and data pins held at 0 while their enable is low
module ipk_state_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  ipk_ram_1r1w_64x64 u_ram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_en ? wr_addr : 6'd0),
    .wr_data (wr_en ? wr_data : 64'd0),
    .rd_en   (rd_en),
    .rd_addr (rd_en ? rd_addr : 6'd0),
    .rd_data (rd_data)
  );

endmodule
