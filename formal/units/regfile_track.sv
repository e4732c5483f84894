// Data register file with one tracked row

module sfw_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  (* anyseq *) logic [6:0] track_seed;
  (* anyseq *) logic [63:0] free_data;
  logic        pick = 1'b1;
  logic [6:0]  track;
  logic [63:0] track_word;

  // Choose the tracked row in the first cycle and hold it
  // The anyconst attribute is not taken by this front end, so the row is held in a flop.
  always_ff @(posedge clk) begin
    pick <= 1'b0;
    if (pick) begin
      track <= track_seed;
    end
  end

  // Keep the tracked row exactly, and return free data for the others
  always_ff @(posedge clk) begin
    if (write_enable && write_address == track) begin
      track_word <= write_data;
    end
    if (read_enable) begin
      read_data <= (read_address == track) ? track_word : free_data;
    end
  end

endmodule
