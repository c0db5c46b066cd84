`default_nettype none

module tarn_context (
  input  wire            clk,
  input  wire            store_clk,
  input  wire            sram_clk,
  input  wire            scan_mode,

  input  wire            access,
  input  wire            write,
  input  wire [7:0]      address,
  input  wire [1407:0]   write_word,

  input  wire            capture,
  input  wire            use_stored,
  input  wire [23:0]     delta,
  output logic [1007:0]  p,
  output logic [383:0]   taps,
  output wire  [15:0]    read_count
);

  localparam int SRAMS = 11;

  wire [SRAMS*128-1:0] read_word;

  // falling-edge registers at the sram pins. They copy flops with no logic
  // between, to leave the long wires half a cycle. The command runs on the
  // ungated clock because the read command is needed at the falling edge of
  // cycle 1, before the sram gate can be opened. The engine changes its part
  // of the write word only at the edges that its gate passes, so that part is
  // copied at the falling edges of a gate with the engine's enable. The store
  // count, bits 1023:1008 at the top of sram 7, is copied at every one.
  localparam int COUNT_SRAM = 7;
  localparam int COUNT_BIT = 112;

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    logic         ce_fall;
    logic         we_fall;
    logic [7:0]   addr_fall;
    wire  [127:0] data_fall;

    always_ff @(negedge clk) begin
      ce_fall <= access;
      we_fall <= write;
      addr_fall <= address;
    end

    if (s == COUNT_SRAM) begin : g_count
      logic [COUNT_BIT-1:0]   engine_fall;
      logic [127:COUNT_BIT]   count_fall;

      always_ff @(negedge store_clk) begin
        engine_fall <= write_word[128*s +: COUNT_BIT];
      end

      always_ff @(negedge clk) begin
        count_fall <= write_word[128*s+COUNT_BIT +: 128-COUNT_BIT];
      end

      assign data_fall = {count_fall, engine_fall};
    end else begin : g_engine
      logic [127:0] engine_fall;

      always_ff @(negedge store_clk) begin
        engine_fall <= write_word[128*s +: 128];
      end

      assign data_fall = engine_fall;
    end

    tarn_sram u_sram (
      .clk       (sram_clk),
      .scan_mode (scan_mode),
      .ce        (ce_fall),
      .we        (we_fall),
      .addr      (addr_fall),
      .wdata     (data_fall),
      .rdata     (read_word[128*s +: 128])
    );
  end

  assign read_count = read_word[1023:1008];

  // default context
  logic [1007:0] default_p;
  logic [383:0]  default_taps;

  always_comb begin
    default_p = '0;
    default_p[48*0 +: 24] = delta;
    default_p[48*6 +: 24] = delta;
    default_p[48*11 +: 24] = delta;
    default_p[48*15 +: 24] = delta;
    default_p[48*18 +: 24] = delta;
    default_p[48*20 +: 24] = delta;
    default_taps = '0;
    default_taps[32*1 +: 16] = 16'd16384;
    default_taps[32*10 +: 16] = 16'd16384;
  end

  // context register, in the gated sram region
  always_ff @(posedge sram_clk) begin
    if (capture) begin
      if (use_stored) begin
        p <= read_word[1007:0];
        taps <= read_word[1407:1024];
      end else begin
        p <= default_p;
        taps <= default_taps;
      end
    end
  end

endmodule

`default_nettype wire
