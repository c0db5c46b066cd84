`default_nettype none

module tarn_front (
  input  wire            clk,
  input  wire            window_clk,
  input  wire            rst_n,
  input  wire  [223:0]   smp_data,
  input  wire            smp_valid,
  input  wire            smp_burst_start,
  input  wire            smp_burst_end,
  output logic           port_valid,
  output logic           port_start,
  output logic           port_end,
  input  wire            word_in_burst,
  input  wire            word_first,
  input  wire            word_last,
  input  wire            word_preamble,
  input  wire            hold_open,
  output wire            word_taken,
  output logic [8*84-1:0] win_data,
  output logic [8*4-1:0]  win_pilot,
  output logic [7:0]     win_valid,
  output logic [7:0]     win_burst_start,
  output logic [7:0]     win_burst_end,
  output logic [7:0]     win_preamble
);

  // pilot bits of word 0: p[0] to p[30] are ones and p[31] = p[0] xor p[3]
  localparam logic [31:0] FIRST_PILOT = 32'h7fff_ffff;

  // sample port register
  //
  // Only a word that can start a burst or is inside one is taken whole, and
  // every word while the reset holds the gates open, so that the lanes run on
  // known windows then. Lanes 6 and 7 take every word, because lanes 0 and 1
  // of the next word need it.
  logic [223:0] port_data;
  logic [55:0]  previous_data;

  assign word_taken = (smp_valid & smp_burst_start) | word_in_burst | hold_open;

  always_ff @(posedge clk) begin
    if (word_taken) begin
      port_data[167:0] <= smp_data[167:0];
    end
    port_data[223:168] <= smp_data[223:168];
    previous_data <= port_data[223:168];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_end <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_start <= smp_burst_start;
      port_end <= smp_burst_end;
    end
  end

  // windows, s(n) lowest
  logic [279:0] samples;

  assign samples = {port_data, previous_data};

  // windows, on a clock that passes the edges after a held word
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 8; i++) begin
      win_data[84 * i +: 28] <= samples[28 * (i + 2) +: 28];
      win_data[84 * i + 28 +: 28] <= samples[28 * (i + 1) +: 28];
      win_data[84 * i + 56 +: 28] <= samples[28 * i +: 28];
    end
  end

  // pilot generator
  logic [30:0] history;
  logic [31:0] pilot;

  always_comb begin
    logic [62:0] sequence_bits;

    sequence_bits = {32'b0, history};
    for (int j = 31; j < 63; j++)
      sequence_bits[j] = sequence_bits[j - 31] ^ sequence_bits[j - 28];
    pilot = word_first ? FIRST_PILOT : sequence_bits[62:31];
  end

  always_ff @(posedge window_clk) begin
    if (word_first || word_in_burst)
      history <= pilot[31:1];
    win_pilot <= pilot;
  end

  // lane flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= '0;
      win_burst_start <= '0;
      win_burst_end <= '0;
      win_preamble <= '0;
    end else begin
      win_valid <= {8{word_in_burst}};
      win_burst_start <= {8{word_in_burst & word_first}};
      win_burst_end <= {8{word_in_burst & word_last}};
      win_preamble <= {8{word_in_burst & word_preamble}};
    end
  end

endmodule

`default_nettype wire
