// the sram macro at its pins, without the array
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  wire  [7:0]   addr_in,
  input  wire          we_in,
  input  wire  [127:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  // driven by the miter: the word read, and the X of an edge with ce low
  wire [127:0] read_word;
  wire [127:0] unknown_word;

  always_ff @(posedge clk) begin
    rd_out <= ce_in ? read_word : unknown_word;
  end

endmodule
