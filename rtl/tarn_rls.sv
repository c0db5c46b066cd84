`default_nettype none

module tarn_rls #(
  parameter int TAPS = 3
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           load,
  input  wire [1007:0]  p_in,
  input  wire [383:0]   taps_in,
  input  wire [15:0]    lambda,
  input  wire [17:0]    lambda_inv,
  input  wire           capture,
  input  wire [83:0]    window,
  input  wire           error_valid,
  input  wire [47:0]    error,
  input  wire           commit,
  input  wire           abort,
  output logic [1007:0] p_out,
  output logic [383:0]  taps_out,
  output logic [383:0]  taps_next,
  output logic          ready,
  output logic          clamped
);

  localparam int N = 2 * TAPS;
  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int HALF = N / 2;
  localparam int TAP_COUNT = 2 * N;
  localparam int LATENCY = 4;
  localparam int QUOTIENT_BITS = 22;

  // P entries of rows 0 and 1 are updated on MAC 0, the others on MAC 1
  localparam int SPLIT = 2 * N - 1;

  if (TAPS != 3) begin : g_taps_check
    $error("tarn_rls is built for three taps only");
  end

  // schedule, in cycles after the capture cycle
  localparam int PU_STEP = 1;
  localparam int PU_LAST_STEP = PU_STEP + HALF * N - 1;
  localparam int S_STEP = PU_LAST_STEP + 1;
  localparam int S_LAST_STEP = PU_LAST_STEP + LATENCY + 1;
  localparam int D_STEP = S_LAST_STEP + LATENCY;
  localparam int K_STEP = D_STEP + QUOTIENT_BITS + 1;
  localparam int TAP_STEP = K_STEP + LATENCY + 1;
  localparam int P_STEP = TAP_STEP + N;
  localparam int P_LAST_STEP = P_STEP + 2 * LATENCY * ((SPLIT - 1) / LATENCY) + LATENCY + (SPLIT - 1) % LATENCY;
  localparam int DONE_STEP = P_LAST_STEP + LATENCY + 1;

  localparam logic [2:0] OP_PU = 3'd1;
  localparam logic [2:0] OP_S = 3'd2;
  localparam logic [2:0] OP_K = 3'd3;
  localparam logic [2:0] OP_TAP = 3'd4;
  localparam logic [2:0] OP_T = 3'd5;
  localparam logic [2:0] OP_L = 3'd6;

  // bit k negates b in product k (a_re b_re, a_im b_im, a_re b_im, a_im b_re)
  localparam logic [3:0] NEGATE_PLAIN = 4'b0010;
  localparam logic [3:0] NEGATE_CONJ_A = 4'b1000;
  localparam logic [3:0] NEGATE_CONJ_B = 4'b0100;
  localparam logic [3:0] NEGATE_UPDATE = 4'b1011;

  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic [2:0] row;
    logic [2:0] col;
    logic [4:0] entry;
    logic       first;
    logic       last;
    logic [3:0] negate;
  } issue_t;

  function automatic int entry_of(input int row, input int col);
    int top;
    int side;
    top = (row < col) ? row : col;
    side = (row < col) ? col : row;
    return top * N - top * (top - 1) / 2 + side - top;
  endfunction

  function automatic int row_of(input int entry);
    int row;
    row = 0;
    for (int r = 1; r < N; r++) begin
      if (entry >= entry_of(r, r)) begin
        row = r;
      end
    end
    return row;
  endfunction

  function automatic issue_t schedule(input int step, input int mac);
    issue_t word;
    int offset;
    int index;
    int entry;
    int count;
    word = '0;

    if (step >= PU_STEP && step <= PU_LAST_STEP) begin
      offset = step - PU_STEP;
      word.valid = 1'b1;
      word.op = OP_PU;
      word.row = 3'(mac * HALF + offset / N);
      word.col = 3'(offset % N);
      word.entry = 5'(entry_of(int'(word.row), int'(word.col)));
      word.first = offset % N == 0;
      word.last = offset % N == N - 1;
      word.negate = (word.col < word.row) ? NEGATE_CONJ_A : NEGATE_PLAIN;
    end

    // the last row of Pu is written back one cycle before S_LAST_STEP
    if ((step >= S_STEP && step < S_STEP + HALF - 1) || step == S_LAST_STEP) begin
      index = (step == S_LAST_STEP) ? HALF - 1 : step - S_STEP;
      word.valid = 1'b1;
      word.op = OP_S;
      word.row = 3'(mac * HALF + index);
      word.col = word.row;
      word.first = index == 0;
      word.negate = NEGATE_CONJ_B;
    end

    if (step >= K_STEP && step < K_STEP + HALF) begin
      word.valid = 1'b1;
      word.op = OP_K;
      word.row = 3'(mac * HALF + step - K_STEP);
      word.first = 1'b1;
      word.last = 1'b1;
      word.negate = NEGATE_PLAIN;
    end

    if (step >= TAP_STEP && step < TAP_STEP + N) begin
      word.valid = 1'b1;
      word.op = OP_TAP;
      word.row = 3'(step - TAP_STEP);
      word.first = 1'b1;
      word.last = 1'b1;
      word.negate = NEGATE_CONJ_B;
    end

    // each entry is issued as k conj(Pu) and, LATENCY cycles later, as the
    // scaling of its t, which the MAC then holds in its accumulator
    if (step >= P_STEP && step <= P_LAST_STEP) begin
      offset = step - P_STEP;
      index = offset / (2 * LATENCY) * LATENCY + offset % LATENCY;
      count = (mac == 0) ? SPLIT : ENTRIES - SPLIT;
      if (index < count) begin
        entry = (mac == 0) ? index : SPLIT + index;
        word.valid = 1'b1;
        word.op = (offset % (2 * LATENCY) < LATENCY) ? OP_T : OP_L;
        word.row = 3'(row_of(entry));
        word.col = 3'(entry - entry_of(row_of(entry), row_of(entry)) + row_of(entry));
        word.entry = 5'(entry);
        word.first = 1'b1;
        word.last = 1'b1;
        word.negate = (word.op == OP_T) ? NEGATE_UPDATE : NEGATE_PLAIN;
      end
    end

    return word;
  endfunction

  function automatic logic [23:0] saturate_24(input logic signed [49:0] value);
    if (value[49:23] == {27{value[49]}}) begin
      return value[23:0];
    end
    return value[49] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [49:0] value);
    if (value[49:15] == {35{value[49]}}) begin
      return value[15:0];
    end
    return value[49] ? 16'h8000 : 16'h7fff;
  endfunction

  // sequencer
  logic busy;
  logic [6:0] step;
  logic busy_next;
  logic [6:0] step_next;

  always_comb begin
    busy_next = busy;
    step_next = step;
    if (abort || commit) begin
      busy_next = 1'b0;
      step_next = 7'd0;
    end else if (capture) begin
      busy_next = 1'b1;
      step_next = 7'd1;
    end else if (busy && step != 7'(DONE_STEP)) begin
      step_next = step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 7'd0;
      ready <= 1'b0;
    end else begin
      busy <= busy_next;
      step <= step_next;
      ready <= busy_next && step_next == 7'(DONE_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && commit) begin
      assert (ready);
    end
  end

  issue_t program_word [2][128];
  issue_t issue_q [2];

  for (genvar h = 0; h < 2; h++) begin : g_program
    for (genvar s = 0; s < 128; s++) begin : g_step
      assign program_word[h][s] = schedule(s, h);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_q[h] <= '0;
      end else begin
        issue_q[h] <= program_word[h][step_next];
      end
    end
  end

  // regressor and error
  logic [83:0] window_q;
  logic [47:0] error_q;
  logic [6:0] u_re [N];
  logic [6:0] u_im [N];

  always_ff @(posedge clk) begin
    if (capture) begin
      window_q <= window;
    end
    if (error_valid) begin
      error_q <= error;
    end
  end

  for (genvar m = 0; m < N; m++) begin : g_regressor
    localparam int SAMPLE = 28 * (m % TAPS);
    localparam int PART = 14 * (m / TAPS);
    assign u_re[m] = window_q[SAMPLE + PART +: 7];
    assign u_im[m] = window_q[SAMPLE + PART + 7 +: 7];
  end

  // committed context
  logic [47:0] p_reg [ENTRIES];
  logic [23:0] p_new_re [ENTRIES];
  logic [23:0] p_new_im [ENTRIES];
  logic [31:0] tap_reg [TAP_COUNT];
  logic [31:0] tap_new [TAP_COUNT];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam bit DIAGONAL = entry_of(row_of(e), row_of(e)) == e;
    localparam logic [47:0] RESET_VALUE = DIAGONAL ? 48'h100000 : 48'h0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p_reg[e] <= RESET_VALUE;
      end else if (load) begin
        p_reg[e] <= p_in[48 * e +: 48];
      end else if (commit) begin
        p_reg[e] <= {p_new_im[e], p_new_re[e]};
      end
    end

    assign p_out[48 * e +: 48] = p_reg[e];
  end

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap
    localparam bit UNIT = t == 1 || t == N + 4;
    localparam logic [31:0] RESET_VALUE = UNIT ? 32'h4000 : 32'h0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_reg[t] <= RESET_VALUE;
      end else if (load) begin
        tap_reg[t] <= taps_in[32 * t +: 32];
      end else if (commit) begin
        tap_reg[t] <= tap_new[t];
      end
    end

    assign taps_out[32 * t +: 32] = tap_reg[t];
    assign taps_next[32 * t +: 32] = tap_new[t];
  end

  // working vectors
  logic [47:0] pu [N];
  logic [47:0] gain [N];
  logic [21:0] reciprocal;

  // MACs
  logic result_valid [2];
  logic [11:0] result_tag [2];
  logic [49:0] acc_re [2];
  logic [49:0] acc_im [2];
  logic result_last [2];
  logic [2:0] result_op [2];
  logic [2:0] result_row [2];
  logic [4:0] result_entry [2];
  logic [23:0] result_re [2];
  logic [23:0] result_im [2];

  for (genvar h = 0; h < 2; h++) begin : g_mac
    issue_t word;
    logic [47:0] entry_value;
    logic [47:0] row_pu;
    logic [47:0] col_pu;
    logic [47:0] row_gain;
    logic [31:0] row_tap;
    logic [6:0] col_u_re;
    logic [6:0] col_u_im;
    logic [11:0] error_re;
    logic [11:0] error_im;
    logic [28:0] a_re;
    logic [28:0] a_im;
    logic [24:0] b_re;
    logic [24:0] b_im;
    logic [49:0] init_re;
    logic [49:0] init_im;
    logic signed [49:0] value_re;
    logic signed [49:0] value_im;

    assign word = issue_q[h];
    assign error_re = error_q[24 * h +: 12];
    assign error_im = error_q[24 * h + 12 +: 12];

    // selections by index
    always_comb begin
      entry_value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (word.entry == 5'(e)) begin
          entry_value = p_reg[e];
        end
      end
    end

    always_comb begin
      row_pu = '0;
      row_gain = '0;
      row_tap = '0;
      col_pu = '0;
      col_u_re = '0;
      col_u_im = '0;
      for (int i = 0; i < N; i++) begin
        if (word.row == 3'(i)) begin
          row_pu = pu[i];
          row_gain = gain[i];
          row_tap = tap_reg[h * N + i];
        end
        if (word.col == 3'(i)) begin
          col_pu = pu[i];
          col_u_re = u_re[i];
          col_u_im = u_im[i];
        end
      end
    end

    // operands
    always_comb begin
      a_re = '0;
      a_im = '0;
      b_re = '0;
      b_im = '0;
      init_re = '0;
      init_im = '0;
      case (word.op)
        OP_PU: begin
          a_re = 29'($signed(entry_value[23:0]));
          a_im = 29'($signed(entry_value[47:24]));
          b_re = 25'($signed(col_u_re));
          b_im = 25'($signed(col_u_im));
          init_re = 50'd32;
          init_im = 50'd32;
        end
        OP_S: begin
          a_re = 29'($signed(row_pu[23:0]));
          a_im = 29'($signed(row_pu[47:24]));
          b_re = 25'($signed(col_u_re));
          b_im = 25'($signed(col_u_im));
          // 16 lambda and the rounding of s are added on MAC 0 only
          init_re = (h == 0) ? {24'd0, lambda, 10'h020} : 50'd0;
        end
        OP_K: begin
          a_re = 29'($signed(row_pu[23:0]));
          a_im = 29'($signed(row_pu[47:24]));
          b_re = {3'd0, reciprocal};
          init_re = 50'h80000;
          init_im = 50'h80000;
        end
        OP_TAP: begin
          a_re = 29'($signed(row_gain[23:0]));
          a_im = 29'($signed(row_gain[47:24]));
          b_re = 25'($signed(error_re));
          b_im = 25'($signed(error_im));
          init_re = {{22{row_tap[15]}}, row_tap[15:0], 12'h800};
          init_im = {{22{row_tap[31]}}, row_tap[31:16], 12'h800};
        end
        OP_T: begin
          a_re = 29'($signed(row_gain[23:0]));
          a_im = 29'($signed(row_gain[47:24]));
          b_re = 25'($signed(col_pu[23:0]));
          b_im = 25'($signed(col_pu[47:24]));
          // P - rnd(x, 20) is (P 2^20 + 2^19 - 1 - x) >> 20
          init_re = {{6{entry_value[23]}}, entry_value[23:0], 20'h7ffff};
          init_im = {{6{entry_value[47]}}, entry_value[47:24], 20'h7ffff};
        end
        OP_L: begin
          // t of the same entry is in the accumulator in this cycle
          a_re = acc_re[h][48:20];
          a_im = acc_im[h][48:20];
          b_re = {7'd0, lambda_inv};
          init_re = 50'h8000;
          init_im = 50'h8000;
        end
        default: begin
        end
      endcase
    end

    tarn_rls_mac #(.TAG_W(12)) u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .launch       (word.valid),
      .first        (word.first),
      .negate       (word.negate),
      .a_re         (a_re),
      .a_im         (a_im),
      .b_re         (b_re),
      .b_im         (b_im),
      .init_re      (init_re),
      .init_im      (init_im),
      .tag          ({word.last, word.op, word.row, word.entry}),
      .result_valid (result_valid[h]),
      .result_tag   (result_tag[h]),
      .acc_re       (acc_re[h]),
      .acc_im       (acc_im[h])
    );

    // write-back scaling
    assign result_last[h] = result_tag[h][11];
    assign result_op[h] = result_tag[h][10:8];
    assign result_row[h] = result_tag[h][7:5];
    assign result_entry[h] = result_tag[h][4:0];
    assign value_re = $signed(acc_re[h]);
    assign value_im = $signed(acc_im[h]);

    always_comb begin
      case (result_op[h])
        OP_PU: begin
          result_re[h] = saturate_24(value_re >>> 6);
          result_im[h] = saturate_24(value_im >>> 6);
        end
        OP_K: begin
          result_re[h] = saturate_24(value_re >>> 20);
          result_im[h] = saturate_24(value_im >>> 20);
        end
        OP_TAP: begin
          result_re[h] = 24'(saturate_16(value_re >>> 12));
          result_im[h] = 24'(saturate_16(value_im >>> 12));
        end
        default: begin
          result_re[h] = saturate_24(value_re >>> 16);
          result_im[h] = saturate_24(value_im >>> 16);
        end
      endcase
    end
  end

  // write-back
  for (genvar i = 0; i < N; i++) begin : g_vector
    localparam int OWNER = i / HALF;
    logic hit;

    assign hit = result_valid[OWNER] && result_last[OWNER] && result_row[OWNER] == 3'(i);

    always_ff @(posedge clk) begin
      if (hit && result_op[OWNER] == OP_PU) begin
        pu[i] <= {result_im[OWNER], result_re[OWNER]};
      end
      if (hit && result_op[OWNER] == OP_K) begin
        gain[i] <= {result_im[OWNER], result_re[OWNER]};
      end
    end
  end

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap_write
    localparam int OWNER = t / N;

    always_ff @(posedge clk) begin
      if (result_valid[OWNER] && result_op[OWNER] == OP_TAP && result_row[OWNER] == 3'(t % N)) begin
        tap_new[t] <= {result_im[OWNER][15:0], result_re[OWNER][15:0]};
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_write
    localparam int OWNER = (e < SPLIT) ? 0 : 1;
    localparam bit DIAGONAL = entry_of(row_of(e), row_of(e)) == e;

    logic hit;

    assign hit = result_valid[OWNER] && result_op[OWNER] == OP_L && result_entry[OWNER] == 5'(e);

    always_ff @(posedge clk) begin
      if (hit) begin
        p_new_re[e] <= result_re[OWNER];
      end
    end

    // the imaginary part of a diagonal entry is cleared
    if (DIAGONAL) begin : g_diagonal
      assign p_new_im[e] = '0;
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (hit) begin
          p_new_im[e] <= result_im[OWNER];
        end
      end
    end
  end

  // denominator and reciprocal
  logic signed [49:0] s_sum;
  logic signed [49:0] s_scaled;
  logic [23:0] denominator;
  logic below;
  logic above;
  logic divide;

  assign s_sum = $signed(acc_re[0]) + $signed(acc_re[1]);
  assign s_scaled = s_sum >>> 6;
  assign below = s_scaled < 50'sh80000;
  assign above = s_scaled > 50'shffffff;
  assign denominator = below ? 24'h80000 : above ? 24'hffffff : s_scaled[23:0];
  assign divide = busy && step == 7'(D_STEP);

  tarn_rls_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide),
    .divisor  (denominator),
    .quotient (reciprocal)
  );

  // clamp of the update in flight. The bounds settle late in the
  // cycle, so they are registered as they are, and the divide step's value is
  // kept one cycle later. That is before any commit can read it, so it needs
  // no reset.
  logic inside_q;
  logic divide_q;

  always_ff @(posedge clk) begin
    inside_q <= !(below || above);
    divide_q <= divide;
  end

  always_ff @(posedge clk) begin
    if (divide_q) begin
      clamped <= !inside_q;
    end
  end

endmodule

`default_nettype wire
