module icg_enable_check #(
  parameter integer LATE = 0
) (
  input wire clk,
  input wire enable_next,
  input wire test_enable_next,
  input wire data_next
);

  reg started = 1'b0;
  reg last_clk = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= clk;
  end

  // a free-running clock, low in the first step
  always @* begin
    if (!started)
      assume (!clk);
    else
      assume (clk != last_clk);
  end

  // The enable and the data come from root clock flops, and the test enable
  // moves only after a rising edge, as a synchronous input does.
  reg enable = 1'b0;
  reg test_enable = 1'b0;
  reg data = 1'b0;
  reg pass_late = 1'b0;

  always @(posedge clk) begin
    enable <= enable_next;
    test_enable <= test_enable_next;
    data <= data_next;
    pass_late <= enable | test_enable;
  end

  // a register behind the cell
  wire gclk;
  reg through_gate = 1'b0;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  always @(posedge gclk)
    through_gate <= data;

  // the same register on the root clock with the latched enable
  reg with_enable = 1'b0;
  wire pass = LATE ? pass_late : (enable | test_enable);

  always @(posedge clk)
    if (pass)
      with_enable <= data;

  always @*
    assert (through_gate == with_enable);

endmodule
