`default_nettype none

module tarn_axis_tx (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          link_alive,

  input  wire          report_empty,
  input  wire [111:0]  report_data,
  output logic         report_read,

  input  wire  [7:0]   desc_dropped,
  output logic         desc_dropped_take,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  wire          m_axis_tready
);

  // the report leaving is held here, so a dsp_clk reset alone completes it
  logic         busy;
  logic [1:0]   beat;
  logic [127:0] report;

  assign report_read = ~busy & ~report_empty;
  assign desc_dropped_take = report_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= 2'd0;
    end else if (report_read) begin
      busy <= 1'b1;
      beat <= 2'd0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      busy <= (beat != 2'd3);
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (report_read) begin
      report <= {8'd0, desc_dropped, report_data[111:0]};
    end
  end

  assign m_axis_tvalid = busy & link_alive;
  assign m_axis_tlast = (beat == 2'd3);
  assign m_axis_tdata = report[32*beat +: 32];

endmodule

`default_nettype wire
