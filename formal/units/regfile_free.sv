// Data register file with free read data

module sfw_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  (* anyseq *) logic [63:0] free_data;

  assign read_data = free_data;

endmodule
