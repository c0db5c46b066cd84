`default_nettype none

module tarn_ctrl (
  input  wire              clk,
  input  wire              rst_n,

  input  wire              smp_valid,
  input  wire              smp_burst_start,
  input  wire              smp_burst_end,
  input  wire              port_end,

  output logic             word_in_burst,
  output logic             word_first,
  output logic             word_last,
  output logic             word_preamble,

  output logic             lane_gate_next,
  output logic             engine_gate_next,
  output logic             sram_gate_next,

  input  wire              desc_empty,
  input  wire  [55:0]      desc_data,
  output logic             desc_read,
  input  wire              config_empty,
  input  wire  [25:0]      config_data,
  output logic             config_read,
  input  wire              align_empty,
  input  wire  [31:0]      align_data,
  output logic             align_read,

  input  wire              report_ready,
  input  wire              report_full,
  output logic             report_write,
  output logic [111:0]     report_data,

  output logic             sram_access,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [15:0]      store_count,
  output logic             context_capture,
  output logic             context_use_stored,
  input  wire  [15:0]      read_count,
  output logic [23:0]      delta,

  input  wire  [8*84-1:0]  win_data,
  input  wire  [8*48-1:0]  lane_error,
  output logic             engine_load,
  output logic             engine_capture,
  output logic [83:0]      engine_window,
  output logic             engine_error_valid,
  output logic [47:0]      engine_error,
  output logic             engine_commit,
  output logic             engine_abort,
  input  wire              engine_clamped,
  output logic [15:0]      lambda,
  output logic [17:0]      lambda_inv
);

  localparam int INTERVAL = 120;
  localparam int CAPTURE_PHASE = 20;
  localparam int ERROR_PHASE = 29;
  localparam int COMMIT_PHASE = 0;
  localparam int MIN_STORED = 16;

  // configuration, shadow and active
  logic [15:0] lambda_shadow;
  logic [17:0] lambda_inv_shadow;
  logic [23:0] delta_shadow;
  logic [15:0] preamble_shadow;
  logic [15:0] preamble_len;

  logic        start;

  assign config_read = ~config_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda_shadow <= 16'hfc00;
      lambda_inv_shadow <= 18'h10410;
      delta_shadow <= 24'h100000;
      preamble_shadow <= 16'd2048;
    end else if (config_read) begin
      case (config_data[25:24])
        2'd0: lambda_shadow <= config_data[15:0];
        2'd1: lambda_inv_shadow <= config_data[17:0];
        2'd2: delta_shadow <= config_data[23:0];
        default: preamble_shadow <= config_data[15:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda <= 16'hfc00;
      lambda_inv <= 18'h10410;
      delta <= 24'h100000;
      preamble_len <= 16'd2048;
    end else if (start) begin
      lambda <= lambda_shadow;
      lambda_inv <= lambda_inv_shadow;
      delta <= delta_shadow;
      preamble_len <= preamble_shadow;
    end
  end

  // burst-time counter
  logic [31:0] time_now;
  logic [31:0] time_before;

  assign align_read = ~align_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= 32'd0;
      time_before <= 32'd0;
    end else begin
      time_now <= align_read ? align_data + 32'd6 : time_now + 32'd1;
      time_before <= time_now;
    end
  end

  // starts are taken from cycle c + 10, where dsp_rst_n is first high at the
  // pin in cycle c. The synchronizer and the reset pipeline use four cycles.
  logic [2:0] arm;
  wire        armed = (arm == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 3'd0;
    end else if (!armed) begin
      arm <= arm + 3'd1;
    end
  end

  // burst framing, for the word in the port register
  logic open;

  wire in_burst = start | open;
  wire live = in_burst & ~port_end;
  wire ending = in_burst & port_end;
  wire pin_start = smp_valid & smp_burst_start & ~live & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      open <= 1'b0;
    end else begin
      start <= pin_start;
      open <= live;
    end
  end

  logic [15:0] word_count;
  wire  [15:0] word_index = start ? 16'd0 : word_count;
  wire  [15:0] word_total = (word_index == 16'hffff) ? word_index : word_index + 16'd1;
  wire  [15:0] preamble_now = start ? preamble_shadow : preamble_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 16'd0;
    end else if (in_burst) begin
      word_count <= word_total;
    end
  end

  assign word_in_burst = in_burst;
  assign word_first = start;
  assign word_last = ending;
  assign word_preamble = in_burst & (word_index < preamble_now);

  logic start_cycle2;
  logic start_cycle3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_cycle2 <= 1'b0;
      start_cycle3 <= 1'b0;
    end else begin
      start_cycle2 <= start;
      start_cycle3 <= start_cycle2;
    end
  end

  // descriptor head. It runs one cycle late and is classified against the
  // counter value of the cycle in which the start word was at smp_data.
  logic [7:0] head_onu;
  logic [7:0] head_onu_next;
  logic       match;
  logic       discard;

  tarn_ctrl_desc u_desc (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_empty    (desc_empty),
    .fifo_data     (desc_data),
    .fifo_read     (desc_read),
    .time_now      (time_before),
    .start         (start),
    .head_onu      (head_onu),
    .head_onu_next (head_onu_next),
    .matched       (match),
    .discard       (discard)
  );

  // the burst's own registers
  logic [7:0]   onu;
  logic         matched;
  logic [255:0] stored_valid;
  logic         use_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      onu <= 8'd0;
      matched <= 1'b0;
      use_stored <= 1'b0;
    end else if (start) begin
      onu <= match ? head_onu : 8'd0;
      matched <= match;
      use_stored <= match & stored_valid[head_onu];
    end
  end

  wire [7:0] burst_onu = start ? (match ? head_onu : 8'd0) : onu;
  wire       burst_matched = start ? match : matched;

  // context load and store
  logic [15:0] loaded_count;
  logic        store;

  wire [15:0] read_count_now = use_stored ? read_count : 16'd0;

  // loaded_count changes only in cycle 2 of a burst, so store_count, one cycle
  // behind it, is ready long before the earliest store in cycle 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_count <= 16'd0;
      store_count <= 16'd1;
    end else begin
      if (start_cycle2) begin
        loaded_count <= read_count_now;
      end
      store_count <= (loaded_count == 16'hffff) ? loaded_count : loaded_count + 16'd1;
    end
  end

  assign context_capture = start_cycle2;
  assign context_use_stored = use_stored;

  // the sram command is registered a cycle ahead, from the pins and the next
  // head, so that the falling-edge registers at the srams copy flops. A store
  // comes at the end word, the cycle after the pins show smp_burst_end.
  wire store_next = live & smp_burst_end & burst_matched & (word_index >= 16'(MIN_STORED - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
      sram_access <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      store <= store_next;
      sram_access <= pin_start | store_next;
      sram_address <= store_next ? burst_onu : head_onu_next;
    end
  end

  assign sram_write = store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= '0;
    end else if (store) begin
      stored_valid[onu] <= 1'b1;
    end
  end

  // regional gate enables, one cycle ahead of the first edge. The sram gate
  // passes the edges that end cycles 1, 2 and e + 1.
  logic [3:0] lane_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tail <= 4'd0;
    end else if (in_burst) begin
      lane_tail <= 4'd8;
    end else if (lane_tail != 4'd0) begin
      lane_tail <= lane_tail - 4'd1;
    end
  end

  assign lane_gate_next = in_burst | (lane_tail != 4'd0);
  // A burst of one or two words still needs the edges that take its load
  // through both tap stages of the broadcast, in cycles 3 and 4.
  assign engine_gate_next = in_burst | start_cycle2 | start_cycle3;
  assign sram_gate_next = pin_start | start | (smp_burst_end & (pin_start | live));

  // update schedule
  logic [6:0] phase;
  logic       busy;
  logic [2:0] next_lane;
  logic [2:0] update_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 7'd0;
    end else if (start) begin
      phase <= 7'd2;
    end else if (phase == 7'(INTERVAL - 1)) begin
      phase <= 7'd0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  assign engine_load = start_cycle3;
  assign engine_capture = live & ~start & (phase == 7'(CAPTURE_PHASE));
  assign engine_error_valid = busy & ~ending & (phase == 7'(ERROR_PHASE));
  assign engine_commit = busy & live & (phase == 7'(COMMIT_PHASE));
  assign engine_abort = ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_lane <= 3'd0;
      update_lane <= 3'd0;
    end else begin
      if (engine_capture) begin
        busy <= 1'b1;
      end else if (engine_commit || engine_abort) begin
        busy <= 1'b0;
      end
      if (start) begin
        next_lane <= 3'd0;
      end else if (engine_capture) begin
        next_lane <= next_lane + 3'd1;
        update_lane <= next_lane;
      end
    end
  end

  assign engine_window = win_data[84*next_lane +: 84];

  always_ff @(posedge clk) begin
    engine_error <= lane_error[48*update_lane +: 48];
  end

  // error energy of committed updates
  function automatic logic [22:0] square(input logic [11:0] value);
    logic signed [11:0] v;
    v = value;
    return 23'(v * v);
  endfunction

  logic [22:0] error_square [4];
  logic        square_valid;
  logic [24:0] pending_energy;
  logic [31:0] energy;
  logic [15:0] updates;

  // the squares take a cycle of their own, well before the commit
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      error_square[c] <= square(engine_error[12*c +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= engine_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      pending_energy <= 25'(error_square[0]) + 25'(error_square[1]) + 25'(error_square[2]) + 25'(error_square[3]);
    end
  end

  wire [32:0] energy_sum = {1'b0, energy} + 33'(pending_energy);

  always_ff @(posedge clk) begin
    if (!rst_n || ending) begin
      energy <= 32'd0;
      updates <= 16'd0;
    end else if (engine_commit) begin
      energy <= energy_sum[32] ? 32'hffffffff : energy_sum[31:0];
      updates <= (updates == 16'hffff) ? updates : updates + 16'd1;
    end
  end

  // a committed update of the burst clamped its denominator. The report reads
  // it in the cycle after the end word, before the next start clears it, so it
  // needs no stage and no reset.
  logic clamped;

  always_ff @(posedge clk) begin
    if (start) begin
      clamped <= 1'b0;
    end else if (engine_commit && engine_clamped) begin
      clamped <= 1'b1;
    end
  end

  // report, staged one cycle so that a one-word burst has its count
  logic        staged;
  logic [7:0]  staged_onu;
  logic        staged_matched;
  logic        staged_stored;
  logic        staged_runt;
  logic [15:0] staged_updates;
  logic [15:0] staged_length;
  logic [31:0] staged_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= ending;
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      staged_onu <= burst_onu;
      staged_matched <= burst_matched;
      staged_stored <= store;
      staged_runt <= (word_index < 16'(MIN_STORED - 1));
      staged_updates <= updates;
      staged_length <= word_total;
      staged_energy <= energy;
    end
  end

  logic [7:0] missed;
  logic [7:0] dropped;

  wire [15:0] count_as_loaded = start_cycle2 ? read_count_now : loaded_count;
  wire [15:0] count_after = staged_stored ? store_count : count_as_loaded;
  wire        report_drop = staged & ~(report_ready & ~report_full);

  assign report_write = staged & report_ready & ~report_full;
  assign report_data = {count_after,
                        staged_energy,
                        staged_length, staged_updates,
                        dropped, missed, 4'd0, clamped, staged_runt, staged_stored, staged_matched, staged_onu};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed <= 8'd0;
      dropped <= 8'd0;
    end else begin
      if (report_write) begin
        missed <= {7'd0, discard};
      end else if (discard && missed != 8'hff) begin
        missed <= missed + 8'd1;
      end
      if (report_write) begin
        dropped <= 8'd0;
      end else if (report_drop && dropped != 8'hff) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

endmodule

`default_nettype wire
