import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_top_port_controller import controller, store_logic  # noqa: E402

project, target, mode = sys.argv[1:]


def once(text, part, where, count=1):
    if text.count(part) != count:
        sys.exit(f"mutant_top_port_gate: {part.strip().splitlines()[0]!r} is not in {where} {count} times")
    return part


def read(name):
    return open(f"{project}/rtl/{name}").read()


def write(name, text):
    open(f"{target}/{name}", "w").write(text)


# the RTL's assertion on ready is proved below as a lemma
rls = read("tarn_rls.sv")
own = """  always_ff @(posedge clk) begin
    if (rst_n && commit) begin
      assert (ready);
    end
  end
"""
rls = rls.replace(once(rls, own, "tarn_rls.sv"), "")

# multiplier cut
# Each copy keeps the operands of its last two edges and leaves the product
# undriven, so that it becomes free. The miter ties the two products only
# where those operands match, which over-approximates both multipliers.
mult = read("tarn_rls_mult.sv")
for part in ("  input  wire [XW-1:0] x,\n", "  input  wire [24:0]   y,\n", "  output logic [49:0]  product\n",
             "      part[i] <= PART_W'($signed(x) * $signed({1'b0, y[5*i +: 5]}));\n",
             "    part[SLICES-1] <= PART_W'($signed(x) * $signed(y[24:20]));\n", "    product <= "):
    once(mult, part, "tarn_rls_mult.sv")
once(mult, "always_ff @(posedge clk) begin", "tarn_rls_mult.sv", 2)
once(mult, "<=", "tarn_rls_mult.sv", 3)
mult = """`default_nettype none

module tarn_rls_mult #(
  parameter int XW = 24
) (
  input  wire          clk,
  input  wire [XW-1:0] x,
  input  wire [24:0]   y,
  output logic [49:0]  product
);

  logic [XW-1:0] x_q [2];
  logic [24:0]   y_q [2];

  always_ff @(posedge clk) begin
    x_q[0] <= x;
    y_q[0] <= y;
    x_q[1] <= x_q[0];
    y_q[1] <= y_q[0];
  end

endmodule

`default_nettype wire
"""

# The gold copy of every engine module takes the root clock with an enable. A
# block runs at an edge exactly when the ICG passes that edge, since its latch
# holds enable | test_enable from the low phase through the high phase.
engine = {"tarn_rls.sv": rls, "tarn_rls_mac.sv": read("tarn_rls_mac.sv"),
          "tarn_rls_mult.sv": mult, "tarn_rls_recip.sv": read("tarn_rls_recip.sv")}
blocks = {"tarn_rls.sv": 11, "tarn_rls_mac.sv": 5, "tarn_rls_mult.sv": 1, "tarn_rls_recip.sv": 2}
children = {"tarn_rls.sv": 2, "tarn_rls_mac.sv": 4, "tarn_rls_mult.sv": 0, "tarn_rls_recip.sv": 0}
for name, text in engine.items():
    write(name, text)
    module = name[:-3]
    gated = text.replace(once(text, f"module {module} ", name), f"module {module}_gated ")
    port = re.search(r"\n(\s*)input\s+wire\s+clk,\n", gated)
    if not port:
        sys.exit(f"mutant_top_port_gate: no clk port in {name}")
    gated = gated[:port.end()] + f"{port.group(1)}input  wire clk_enable,\n" + gated[port.end():]
    edge = "always_ff @(posedge clk) begin"
    gated = gated.replace(once(gated, edge, name, blocks[name]), "always_ff @(posedge clk) if (clk_enable) begin")
    connections = re.findall(r"\n\s*\.clk\s*\(clk\),", gated)
    if len(connections) != children[name]:
        sys.exit(f"mutant_top_port_gate: {name} has {len(connections)} clock connections")
    gated = re.sub(r"\n(\s*)\.clk(\s*)\(clk\),", r"\n\1.clk\2(clk),\n\1.clk_enable (clk_enable),", gated)
    for child in ("tarn_rls_mac", "tarn_rls_mult", "tarn_rls_recip"):
        gated = re.sub(rf"\b{child} (#|u_)", rf"{child}_gated \1", gated)
    write(f"{module}_gated.sv", gated)

broadcast = read("tarn_broadcast.sv")
write("tarn_broadcast.sv", broadcast)
gated = broadcast.replace(once(broadcast, "module tarn_broadcast ", "tarn_broadcast.sv"), "module tarn_broadcast_gated ")
gated = re.sub(r"input  wire            taps_clk,", "input  wire            taps_enable,", gated)
gated = gated.replace(once(gated, "always_ff @(posedge taps_clk) begin", "tarn_broadcast.sv", 2),
                      "always_ff @(posedge clk) if (taps_enable) begin")
if "taps_clk" in gated:
    sys.exit("mutant_top_port_gate: taps_clk is still used in tarn_broadcast.sv")
write("tarn_broadcast_gated.sv", gated)

for name in ("tarn_ctrl.sv", "tarn_ctrl_desc.sv"):
    write(name, read(name))


N = 6
ENTRIES = 21
TAPS = 12
OP_PU, OP_S, OP_K, OP_TAP, OP_T, OP_L = 1, 2, 3, 4, 5, 6
diagonal = (0, 6, 11, 15, 18, 20)


def mac(copy, h):
    return f"{copy}.g_mac[{h}].u_mac"


def stage_registers(copy, h):
    unit = mac(copy, h)
    stages = []
    for s in range(3):
        stages.append([f"{unit}.{name}[{s}]" for name in ("valid_q", "first_q", "tag_q", "init_re_q", "init_im_q")])
    stages[0] += [f"{unit}.x[{i}]" for i in range(4)] + [f"{unit}.y[{i}]" for i in range(4)]
    for s in (1, 2):
        stages[s] += [f"{unit}.u_mult_{m}.{name}[{s - 1}]" for m in range(4) for name in ("x_q", "y_q")]
    stages.append([f"{unit}.result_tag", f"{unit}.result_valid"])
    return stages


# products of the two copies
ties = []
for h in range(2):
    for m in range(4):
        gold = f"{mac('u_gold', h)}.u_mult_{m}"
        mutant = f"{mac('u_mutant', h)}.u_mult_{m}"
        ties.append((f"{gold}.x_q[1] == {mutant}.x_q[1] && {gold}.y_q[1] == {mutant}.y_q[1]",
                     f"{gold}.product == {mutant}.product"))

control = []
schedule = []
pairs = []


def pair(condition, gold, mutant=None):
    pairs.append((condition, gold, mutant or gold.replace("u_gold", "u_mutant", 1)))


# schedule of an update, in steps of the sequencer
HALF = N // 2
LATENCY = 4
SPLIT = 2 * N - 1
PU_STEP = 1
PU_LAST_STEP = PU_STEP + HALF * N - 1
S_LAST_STEP = PU_LAST_STEP + LATENCY + 1
D_STEP = S_LAST_STEP + LATENCY
K_STEP = D_STEP + 22 + 1
TAP_STEP = K_STEP + LATENCY + 1
P_STEP = TAP_STEP + N
DONE_STEP = P_STEP + 2 * LATENCY * ((SPLIT - 1) // LATENCY) + LATENCY + (SPLIT - 1) % LATENCY + LATENCY + 1
CAPTURE_PHASE = 20


def written(issue):
    return issue + LATENCY + 1


def entry_issue(e):
    index = e if e < SPLIT else e - SPLIT
    return P_STEP + index // LATENCY * 2 * LATENCY + LATENCY + index % LATENCY


def since(step):
    return f"(u_gold.busy && u_gold.step >= 7'd{step})"


# the gate, the controller and the sequencer
closed_from = "1'b1" if mode == "closed" else "age != 2'd0"
control += [
    ("1'b1", "core_rst_n == engine_rst_n && u_ctrl.busy == u_gold.busy"),
    ("age == 2'd0", "!engine_rst_n && !engine_load && !engine_capture && !engine_error_valid && !engine_commit"
     " && !u_gold.busy && !u_gold.divide_q"),
    ("age == 2'd1", "pass && !engine_rst_n && !u_gold.busy"),
    ("age == 2'd1", "!u_ctrl.sram_access && !u_ctrl.sram_write"),
    (f"{closed_from} && !pass",
     "engine_rst_n && !engine_load && !engine_capture && !engine_error_valid && !engine_commit && !u_gold.busy"
     " && !u_gold.divide_q"),
    ("!pass", "u_gold_broadcast.tap_data == {8{u_gold_broadcast.stage1_taps}}"),
    ("!u_gold.busy", "u_gold.step == 7'd0 && u_gold.issue_q[0] == '0 && u_gold.issue_q[1] == '0"),
    ("1'b1", f"u_gold.ready == (u_gold.busy && u_gold.step == 7'd{DONE_STEP})"),
    ("u_gold.busy", f"u_ctrl.open && (u_ctrl.phase == 7'd0 ? u_gold.step == 7'd{DONE_STEP} : "
     f"u_ctrl.phase > 7'd{CAPTURE_PHASE} && u_gold.step == ((u_ctrl.phase - 7'd{CAPTURE_PHASE} > 7'd{DONE_STEP}) ? "
     f"7'd{DONE_STEP} : u_ctrl.phase - 7'd{CAPTURE_PHASE}))"),
    ("engine_capture", "!u_gold.busy && gold_idle == 3'd4"),
    ("engine_commit", "u_gold.busy && u_gold.ready"),
]

# The store gate's enable repeats the engine gate's, so the write-data
# registers load at the falling edge after each edge the RTL's engine takes.
control.append(("1'b1", "store_enable == engine_enable"))

# the issue words and the MACs' control stages against the step
for h in range(2):
    unit = mac("u_gold", h)
    schedule.append(("u_gold.busy", f"u_gold.issue_q[{h}] == u_gold.program_word[{h}][u_gold.step]"))
    for k in range(4):
        word = f"u_gold.program_word[{h}][(u_gold.step > 7'd{k + 1}) ? u_gold.step - 7'd{k + 1} : 7'd0]"
        tag = f"{{{word}.last, {word}.op, {word}.row, {word}.entry}}"
        if k < 3:
            schedule.append(("u_gold.busy", f"{unit}.valid_q[{k}] == {word}.valid && {unit}.first_q[{k}] == {word}.first"
                             f" && {unit}.tag_q[{k}] == {tag}"))
            schedule.append((f"gold_idle > 3'd{k}", f"!{unit}.valid_q[{k}] && !{unit}.first_q[{k}] && {unit}.tag_q[{k}] == '0"))
        else:
            schedule.append(("u_gold.busy", f"{unit}.result_valid == {word}.valid && {unit}.result_tag == {tag}"))
            schedule.append((f"gold_idle > 3'd{k}", f"!{unit}.result_valid && {unit}.result_tag == '0"))

# first step at which each value of the update is in place
acc_from = PU_STEP + LATENCY - (1 if mode == "acc" else 0)
for i in range(N):
    schedule.append(("1'b1", f"fresh_pu[{i}] == {since(written(PU_STEP + i % HALF * N + N - 1))}"))
    schedule.append(("1'b1", f"fresh_gain[{i}] == {since(written(K_STEP + i % HALF))}"))
for t in range(TAPS):
    schedule.append(("1'b1", f"fresh_tap[{t}] == {since(written(TAP_STEP + t % N))}"))
for e in range(ENTRIES):
    schedule.append(("1'b1", f"fresh_p[{e}] == {since(written(entry_issue(e)))}"))
schedule += [
    ("1'b1", f"fresh_acc == {{2{{{since(acc_from)}}}}}"),
    ("1'b1", f"fresh_denominator == {since(D_STEP + 1)}"),
    (f"u_gold.busy && u_gold.step > 7'd{D_STEP} && u_gold.step <= 7'd{K_STEP}",
     f"7'(u_gold.u_recip.count) == 7'd{K_STEP} - u_gold.step"),
    ("1'b1", f"fresh_quotient == ({since(D_STEP + 1)} ? ~(22'h3fffff << ((u_gold.step > 7'd{K_STEP}) ? 7'd22 : "
     f"u_gold.step - 7'd{D_STEP + 1})) : 22'd0)"),
    ("engine_commit", "(&fresh_p) && (&fresh_tap)"),
    ("fresh_any", "u_gold.busy"),
]

# every read of a working register, the accumulator or the quotient in an update
for h in range(2):
    word = f"u_gold.g_mac[{h}].word"
    unit = mac("u_gold", h)
    for i in range(N):
        schedule.append((f"{word}.valid && ({word}.op == 3'd{OP_S} || {word}.op == 3'd{OP_K}) && {word}.row == 3'd{i}",
                         f"fresh_pu[{i}]"))
        schedule.append((f"{word}.valid && {word}.op == 3'd{OP_T} && {word}.col == 3'd{i}", f"fresh_pu[{i}]"))
        schedule.append((f"{word}.valid && ({word}.op == 3'd{OP_TAP} || {word}.op == 3'd{OP_T}) && {word}.row == 3'd{i}",
                         f"fresh_gain[{i}]"))
    schedule.append((f"{word}.valid && {word}.op == 3'd{OP_K}", "fresh_quotient == '1"))
    schedule.append((f"{word}.valid && {word}.op == 3'd{OP_L}", f"fresh_acc[{h}]"))
    schedule.append((f"u_gold.busy && {unit}.valid_q[2] && !{unit}.first_q[2]", f"fresh_acc[{h}]"))
schedule.append(("u_gold.u_recip.start", "fresh_acc[0] && fresh_acc[1]"))
for i in range(N):
    schedule.append((f"keep && write_pu[{i}]", f"fresh_acc[{i // 3}]"))
    schedule.append((f"keep && write_gain[{i}]", f"fresh_acc[{i // 3}]"))
for t in range(TAPS):
    schedule.append((f"keep && write_tap[{t}]", f"fresh_acc[{t // N}]"))
for e in range(ENTRIES):
    schedule.append((f"keep && write_p[{e}]", f"fresh_acc[{0 if e < SPLIT else 1}]"))

# the two copies
for name in ("busy", "step", "issue_q[0]", "issue_q[1]", "window_q", "error_q"):
    pair("1'b1", f"u_gold.{name}")
for name in ("stage1_load", "stage1_taps", "tap_load", "tap_data"):
    pair("1'b1", f"u_gold_broadcast.{name}")
pair("age != 2'd1", "u_gold.p_out")
pair("age != 2'd1", "u_gold.taps_out")

# The clamp flag loads only at the edge after a divide step, from bounds taken
# at that step, where both accumulators are fresh. It is the one output of the
# region that the controller reads.
pair("1'b1", "u_gold.divide_q")
pair("u_gold.divide_q", "u_gold.inside_q")
pair("1'b1", "u_gold.clamped")
pair("1'b1", "gold_idle <= mutant_idle && mutant_idle <= 3'd4", "1'b1")
for copy, idle in (("u_gold", "gold_idle"), ("u_mutant", "mutant_idle")):
    for h in range(2):
        for s, registers in enumerate(stage_registers(copy, h)):
            for register in registers:
                pair(f"{idle} >= 3'd{s + 1}", f"{register} == '0", "1'b1")
for h in range(2):
    for registers in stage_registers("u_gold", h):
        for register in registers:
            pair("u_gold.busy", register)
    pair(f"fresh_acc[{h}]", f"{mac('u_gold', h)}.acc_re")
    pair(f"fresh_acc[{h}]", f"{mac('u_gold', h)}.acc_im")
for i in range(N):
    pair(f"fresh_pu[{i}]", f"u_gold.pu[{i}]")
    pair(f"fresh_gain[{i}]", f"u_gold.gain[{i}]")
for t in range(TAPS):
    pair(f"fresh_tap[{t}]", f"u_gold.tap_new[{t}]")
for e in range(ENTRIES):
    pair(f"fresh_p[{e}]", f"u_gold.p_new_re[{e}]")
    if e not in diagonal:
        pair(f"fresh_p[{e}]", f"u_gold.p_new_im[{e}]")
for name in ("denominator", "remainder", "count"):
    pair("fresh_denominator", f"u_gold.u_recip.{name}")
pair("1'b1", "(u_gold.u_recip.quotient & fresh_quotient) == (u_mutant.u_recip.quotient & fresh_quotient)", "1'b1")

write_conditions = []
for i in range(N):
    owner = i // 3
    write_conditions.append(f"  assign write_pu[{i}] = u_gold.g_vector[{i}].hit && u_gold.result_op[{owner}] == 3'd{OP_PU};")
    write_conditions.append(f"  assign write_gain[{i}] = u_gold.g_vector[{i}].hit && u_gold.result_op[{owner}] == 3'd{OP_K};")
for t in range(TAPS):
    owner = t // N
    write_conditions.append(f"  assign write_tap[{t}] = u_gold.result_valid[{owner}] && u_gold.result_op[{owner}] == 3'd{OP_TAP}"
                            f" && u_gold.result_row[{owner}] == 3'd{t % N};")
for e in range(ENTRIES):
    write_conditions.append(f"  assign write_p[{e}] = u_gold.g_entry_write[{e}].hit;")
for h in range(2):
    unit = mac("u_gold", h)
    write_conditions.append(f"  assign acc_first[{h}] = {unit}.valid_q[2] && {unit}.first_q[2];")

if mode == "early":
    pairs = [(("1'b1" if c == "age != 2'd1" else c), g, m) for c, g, m in pairs]


def checks(items, keyword):
    return "".join(f"    if ({condition}) {keyword} ({claim});\n" for condition, claim in items)


def pair_checks():
    lines = []
    for condition, gold, mutant in pairs:
        claim = gold if mutant == "1'b1" else f"{gold} == {mutant}"
        lines.append(f"    if ({condition}) assert ({claim});\n")
    return "".join(lines)


miter = """CONTROLLER
  // the RTL's gate passes an edge on enable | test_enable, the mutant's on every edge
  wire pass = engine_enable | scan_en;

  tarn_rls_gated #(.TAPS(3)) u_gold (
    .clk         (clk),
    .clk_enable  (pass),
    .rst_n       (engine_rst_n),
    .load        (engine_load),
    .p_in        (context_p),
    .taps_in     (context_taps),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (engine_capture),
    .window      (engine_window),
    .error_valid (engine_error_valid),
    .error       (engine_error),
    .commit      (engine_commit),
    .abort       (engine_abort),
    .p_out       (),
    .taps_out    (),
    .taps_next   (),
    .ready       (),
    .clamped     (engine_clamped)
  );

  tarn_broadcast_gated u_gold_broadcast (
    .clk          (clk),
    .taps_enable  (pass),
    .rst_n        (core_rst_n),
    .load_context (engine_load),
    .context_taps (context_taps),
    .load_update  (engine_commit),
    .update_taps  (u_gold.taps_next),
    .tap_data     (),
    .tap_load     ()
  );

  tarn_rls #(.TAPS(3)) u_mutant (
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .load        (engine_load),
    .p_in        (context_p),
    .taps_in     (context_taps),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (engine_capture),
    .window      (engine_window),
    .error_valid (engine_error_valid),
    .error       (engine_error),
    .commit      (engine_commit),
    .abort       (engine_abort),
    .p_out       (),
    .taps_out    (),
    .taps_next   (),
    .ready       (),
    .clamped     ()
  );

  tarn_broadcast u_mutant_broadcast (
    .clk          (clk),
    .taps_clk     (clk),
    .rst_n        (core_rst_n),
    .load_context (engine_load),
    .context_taps (context_taps),
    .load_update  (engine_commit),
    .update_taps  (u_mutant.taps_next),
    .tap_data     (),
    .tap_load     ()
  );

  // cycles from the start, saturated
  logic [1:0] age;

  always_ff @(posedge clk) begin
    age <= (age == 2'd3) ? age : age + 2'd1;
  end

  // edges with both issue words zero, as each copy takes them
  logic [2:0] gold_idle;
  logic [2:0] mutant_idle;

  wire gold_word_zero = u_gold.issue_q[0] == '0 && u_gold.issue_q[1] == '0;
  wire mutant_word_zero = u_mutant.issue_q[0] == '0 && u_mutant.issue_q[1] == '0;

  always_ff @(posedge clk) begin
    if (pass) begin
      gold_idle <= !gold_word_zero ? 3'd0 : (gold_idle >= 3'd4) ? 3'd4 : gold_idle + 3'd1;
    end
    mutant_idle <= !mutant_word_zero ? 3'd0 : (mutant_idle >= 3'd4) ? 3'd4 : mutant_idle + 3'd1;
  end

  // values written in the running update, from the RTL copy
  logic [5:0]  write_pu;
  logic [5:0]  write_gain;
  logic [11:0] write_tap;
  logic [20:0] write_p;
  logic [1:0]  acc_first;

WRITES

  wire keep = pass && engine_rst_n && u_gold.busy_next;

  logic [5:0]  fresh_pu;
  logic [5:0]  fresh_gain;
  logic [11:0] fresh_tap;
  logic [20:0] fresh_p;
  logic [1:0]  fresh_acc;
  logic        fresh_denominator;
  logic [21:0] fresh_quotient;

  always_ff @(posedge clk) begin
    if (pass) begin
      fresh_pu <= keep ? fresh_pu | write_pu : '0;
      fresh_gain <= keep ? fresh_gain | write_gain : '0;
      fresh_tap <= keep ? fresh_tap | write_tap : '0;
      fresh_p <= keep ? fresh_p | write_p : '0;
      fresh_acc <= keep ? fresh_acc | acc_first : '0;
      fresh_denominator <= keep && (fresh_denominator || u_gold.u_recip.start);
      if (!keep || u_gold.u_recip.start) begin
        fresh_quotient <= '0;
      end else if (fresh_denominator && u_gold.u_recip.running) begin
        fresh_quotient <= {fresh_quotient[20:0], 1'b1};
      end
    end
  end

  wire fresh_any = |{fresh_pu, fresh_gain, fresh_tap, fresh_p, fresh_acc, fresh_denominator, fresh_quotient};

  always_comb begin
GIVEN
  end

  always_comb begin
ASKED
  end

endmodule
"""

head = controller(project, "port_gate_miter") + "\n" + store_logic(project)
miter = miter.replace("CONTROLLER", head).replace("WRITES\n", "\n".join(write_conditions) + "\n")
runs = {"control": (checks(ties, "assume"), checks(control, "assert")),
        "schedule": (checks(ties, "assume") + checks(control, "assume"), checks(schedule, "assert")),
        "pair": (checks(ties, "assume") + checks(control, "assume") + checks(schedule, "assume"), pair_checks())}
for name, (given, asked) in runs.items():
    text = miter.replace("GIVEN\n", given).replace("ASKED\n", asked)
    write(f"port_gate_{name}.sv", text.replace("module port_gate_miter", f"module port_gate_{name}"))
