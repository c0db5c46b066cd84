`default_nettype none

module tarn_sram (
  input  wire          clk,
  input  wire          scan_mode,
  input  wire          ce,
  input  wire          we,
  input  wire [7:0]    addr,
  input  wire [127:0]  wdata,
  output wire [127:0]  rdata
);

  // keep the array idle while scan patterns shift
  wire ce_safe = ce & ~scan_mode;

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_safe)
  );

endmodule

`default_nettype wire
