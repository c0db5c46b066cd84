`default_nettype none

module tarn_axis_rx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_alive,
  input  wire         link_up,

  input  wire [63:0]  s_axis_tdata,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        desc_write,
  output logic [55:0] desc_data,
  input  wire         desc_full,

  output logic        config_write,
  output logic [25:0] config_data,
  input  wire  [2:0]  config_count,

  output logic        align_write,
  output logic [31:0] align_data,
  input  wire  [2:0]  align_count,

  output logic [7:0]  desc_dropped,
  input  wire         desc_dropped_take
);

  localparam logic [7:0] TYPE_DESC = 8'd1;
  localparam logic [7:0] TYPE_CONFIG = 8'd2;
  localparam logic [7:0] TYPE_ALIGN = 8'd3;

  logic        ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        in_body;
  logic        body_align;
  logic [31:0] align_time;

  // input register
  assign s_axis_tready = ready & link_alive;

  wire accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  // packet state
  wire       header = beat_valid & ~in_body;
  wire [7:0] kind = beat_data[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_body <= 1'b0;
      body_align <= 1'b0;
    end else if (beat_valid) begin
      in_body <= ~beat_last;
      if (header) begin
        body_align <= (kind == TYPE_ALIGN);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header && kind == TYPE_ALIGN) begin
      align_time <= beat_data[63:32];
    end
  end

  // routing to the crossings
  wire is_desc = header & (kind == TYPE_DESC);

  assign desc_write = is_desc & ~desc_full;
  assign desc_data = {beat_data[63:16], beat_data[15:8]};

  assign config_write = header & (kind == TYPE_CONFIG) & (beat_data[15:8] < 8'd4);
  assign config_data = {beat_data[9:8], beat_data[55:32]};

  // the counter time refers to the last beat, so alignment leaves with it
  assign align_write = beat_valid & beat_last & (header ? (kind == TYPE_ALIGN) : body_align);
  assign align_data = header ? beat_data[63:32] : align_time;

  // descriptors lost to a full queue
  wire desc_drop = is_desc & desc_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_dropped <= '0;
    end else if (desc_dropped_take) begin
      desc_dropped <= {7'd0, desc_drop};
    end else if (desc_drop && desc_dropped != 8'hff) begin
      desc_dropped <= desc_dropped + 8'd1;
    end
  end

  // ready leaves room for the beat in the input register and the next one.
  // link_alive, from mac_rst_n alone, drops s_axis_tready at once when the
  // stream's reset is asserted. A dsp_rst_n reaches this side only through
  // link_up, a stage of the queues' reset synchronizer on this clock, so ready
  // falls and rises at a clock edge, and rises one stage before the crossings
  // leave reset.
  wire [3:0] config_after = {1'b0, config_count} + {3'd0, config_write};
  wire [3:0] align_after = {1'b0, align_count} + {3'd0, align_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= link_up & (config_after <= 4'd2) & (align_after <= 4'd2);
    end
  end

endmodule

`default_nettype wire
