#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_top_port_controller import controller  # noqa: E402

# schedule of tarn_rls, in steps after the capture cycle
N = 6
HALF = 3
ENTRIES = 21
SPLIT = 11
LATENCY = 4
QUOTIENT_BITS = 22
PU_STEP = 1
PU_LAST_STEP = PU_STEP + HALF * N - 1
S_STEP = PU_LAST_STEP + 1
S_LAST_STEP = PU_LAST_STEP + LATENCY + 1
D_STEP = S_LAST_STEP + LATENCY
K_STEP = D_STEP + QUOTIENT_BITS + 1
TAP_STEP = K_STEP + LATENCY + 1
P_STEP = TAP_STEP + N
P_LAST_STEP = P_STEP + 2 * LATENCY * ((SPLIT - 1) // LATENCY) + LATENCY + (SPLIT - 1) % LATENCY
DONE_STEP = P_LAST_STEP + LATENCY + 1

# a result issued at step s is in the working register from step s + 5
WRITTEN = LATENCY + 1

# induction runs of the miter, one a core
PARTS = 4


def fail(message):
    sys.exit(f"mutant_top_port_engine: {message}")


def once(text, part, where):
    if text.count(part) != 1:
        fail(f"{part.strip().splitlines()[0]!r} is not in {where} exactly once")
    return part


def entry_of(row, col):
    top, side = min(row, col), max(row, col)
    return top * N - top * (top - 1) // 2 + side - top


def row_of(entry):
    return max(r for r in range(N) if entry >= entry_of(r, r))


def diagonal(entry):
    return entry_of(row_of(entry), row_of(entry)) == entry


# working register written by the word of this step and MAC
def writes(step, mac):
    if PU_STEP <= step <= PU_LAST_STEP:
        offset = step - PU_STEP
        if offset % N == N - 1:
            return f"pu[{mac * HALF + offset // N}]"
    if K_STEP <= step < K_STEP + HALF:
        return f"gain[{mac * HALF + step - K_STEP}]"
    if TAP_STEP <= step < TAP_STEP + N:
        return f"tap_new[{mac * N + step - TAP_STEP}]"
    if P_STEP <= step <= P_LAST_STEP:
        offset = step - P_STEP
        index = offset // (2 * LATENCY) * LATENCY + offset % LATENCY
        if index < (SPLIT if mac == 0 else ENTRIES - SPLIT) and offset % (2 * LATENCY) >= LATENCY:
            return f"p_new[{index if mac == 0 else SPLIT + index}]"
    return None


def written_from():
    steps = {}
    for step in range(DONE_STEP + 1):
        for mac in range(2):
            name = writes(step, mac)
            if name:
                if name in steps:
                    fail(f"{name} is written twice in an update")
                steps[name] = step + WRITTEN
    return steps


def working_registers(steps):
    pairs = []
    for i in range(N):
        pairs.append((f"pu[{i}]", steps[f"pu[{i}]"]))
        pairs.append((f"gain[{i}]", steps[f"gain[{i}]"]))
    for t in range(2 * N):
        pairs.append((f"tap_new[{t}]", steps[f"tap_new[{t}]"]))
    for e in range(ENTRIES):
        pairs.append((f"p_new_re[{e}]", steps[f"p_new[{e}]"]))
        if not diagonal(e):
            pairs.append((f"p_new_im[{e}]", steps[f"p_new[{e}]"]))
    return pairs


# copies of the RTL

# the assertion on ready is about the controller, and the protocol proof takes it over
def engine_source(project):
    rls = open(f"{project}/rtl/tarn_rls.sv").read()
    own = """  always_ff @(posedge clk) begin
    if (rst_n && commit) begin
      assert (ready);
    end
  end
"""
    return rls.replace(once(rls, own, "tarn_rls.sv"), "")


def engine_copies(project, mutant):
    rls = engine_source(project)

    # mutant 95, result_valid of MAC 1 held at 1
    if mutant == "valid":
        port = "      .result_valid (result_valid[h]),\n"
        instance = "    tarn_rls_mac #(.TAG_W(12)) u_mac (\n"
        after = "      .acc_im       (acc_im[h])\n    );\n"
        mutated = rls.replace(once(rls, port, "tarn_rls.sv"), "      .result_valid (mac_valid),\n")
        mutated = mutated.replace(once(mutated, instance, "tarn_rls.sv"), "    logic mac_valid;\n\n" + instance)
        mutated = mutated.replace(once(mutated, after, "tarn_rls.sv"),
                                  after + "\n    assign result_valid[h] = (h == 1) ? 1'b1 : mac_valid;\n")
    # mutant 107, capture held at 1 for busy_next only
    else:
        line = """    end else if (capture) begin
      busy_next = 1'b1;
      step_next = 7'd1;
    end else if (busy && step != 7'(DONE_STEP)) begin
      step_next = step + 7'd1;
    end
"""
        held = """    end else begin
      busy_next = 1'b1;
      if (capture) begin
        step_next = 7'd1;
      end else if (busy && step != 7'(DONE_STEP)) begin
        step_next = step + 7'd1;
      end
    end
"""
        mutated = rls.replace(once(rls, line, "tarn_rls.sv"), held)
    mutated = mutated.replace("module tarn_rls ", "module tarn_rls_mutant ", 1)
    return rls, mutated


# every flop of the engine takes the gate's enable
def gated_engine(project):
    rls = engine_source(project)
    rls = rls.replace(once(rls, "  input  wire           clk,\n", "tarn_rls.sv"),
                      "  input  wire           clk,\n  input  wire           clk_enable,\n")
    rls = rls.replace("always_ff @(posedge clk) begin", "always_ff @(posedge clk) if (clk_enable) begin")
    if "always_ff @(posedge clk) begin" in rls or rls.count("if (clk_enable) begin") != 11:
        fail("tarn_rls.sv does not have the eleven clocked blocks of the sequencer, datapath and clamp flag")
    return rls.replace("module tarn_rls ", "module tarn_rls_gated ", 1)


# commit protocol, on the controller and the engine's gate

def protocol(project, capture_phase):
    ctrl = open(f"{project}/rtl/tarn_ctrl.sv").read()
    if capture_phase is not None:
        phase = "  localparam int CAPTURE_PHASE = 20;\n"
        ctrl = ctrl.replace(once(ctrl, phase, "tarn_ctrl.sv"), f"  localparam int CAPTURE_PHASE = {capture_phase};\n")
    wrapper = f"""{controller(project, "port_engine_protocol")}
  // The latch of the ICG is open while the root clock is low, so the edge that
  // ends a cycle reaches engine_clk exactly when engine_enable | scan_en was
  // high in that cycle. Each engine flop is therefore a root clock flop with
  // that enable.
  wire engine_edge = engine_enable | scan_en;

  tarn_rls_gated #(.TAPS(3)) u_rls (
    .clk         (clk),
    .clk_enable  (engine_edge),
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

  // Every commit, in or out of reset, comes at an engine edge with the engine
  // ready. The controller reads the clamp flag only at a commit, so the miter
  // compares it there.
  always_comb begin
    if (engine_commit) begin
      assert (engine_edge && u_rls.ready);
    end
  end

endmodule
"""
    return ctrl, wrapper


# both engines, one step per engine_clk edge

def miter(mutant, bad, share=None):
    steps = written_from()
    work = working_registers(steps)
    busy = mutant == "busy"

    # stage s of a MAC holds a word of the running update from step s + 2 on
    mac_pipe = []
    for h in range(2):
        unit = f"g_mac[{h}].u_mac"
        for s in range(3):
            for name in ("valid_q", "first_q", "tag_q", "init_re_q", "init_im_q"):
                mac_pipe.append((f"{unit}.{name}[{s}]", s + 2))
        for i in range(4):
            mac_pipe.append((f"{unit}.x[{i}]", 2))
            mac_pipe.append((f"{unit}.y[{i}]", 2))
        # the flop behind mutant 95 drives nothing in the mutant
        for name in ("acc_re", "acc_im", "result_tag", "result_valid"):
            if busy or h == 0 or name != "result_valid":
                mac_pipe.append((f"{unit}.{name}", WRITTEN))
    recip = [(f"u_recip.{name}", D_STEP + 1) for name in ("denominator", "remainder", "count")]

    lines = []
    add = lines.append
    add("""module port_engine_miter (
  input wire           clk,
  input wire           rst_n,
  input wire           load,
  input wire [1007:0]  p_in,
  input wire [383:0]   taps_in,
  input wire [15:0]    lambda,
  input wire [17:0]    lambda_inv,
  input wire           capture,
  input wire [83:0]    window,
  input wire           error_valid,
  input wire [47:0]    error,
  input wire           commit,
  input wire           abort
);
""")
    for copy, module in (("gold", "tarn_rls"), ("mutant", "tarn_rls_mutant")):
        add(f"""  wire [1007:0]    {copy}_p;
  wire [383:0]     {copy}_taps;
  wire [383:0]     {copy}_taps_next;
  wire             {copy}_clamped;
  wire [8*384-1:0] {copy}_tap_data;

  {module} #(.TAPS(3)) u_{copy} (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .p_in        (p_in),
    .taps_in     (taps_in),
    .lambda      (lambda),
    .lambda_inv  (lambda_inv),
    .capture     (capture),
    .window      (window),
    .error_valid (error_valid),
    .error       (error),
    .commit      (commit),
    .abort       (abort),
    .p_out       ({copy}_p),
    .taps_out    ({copy}_taps),
    .taps_next   ({copy}_taps_next),
    .ready       (),
    .clamped     ({copy}_clamped)
  );

  // tap_load and stage1_load, on the root clock, lie outside the region
  tarn_broadcast u_{copy}_broadcast (
    .clk          (clk),
    .taps_clk     (clk),
    .rst_n        (rst_n),
    .load_context (load),
    .context_taps (taps_in),
    .load_update  (commit),
    .update_taps  ({copy}_taps_next),
    .tap_data     ({copy}_tap_data),
    .tap_load     ()
  );
""")

    add("""  // The rest of tarn_eq is cut to free inputs that both copies share, which
  // covers every value it can drive. Commits come only while the RTL's engine
  // is ready, as the protocol proof shows.
  always_comb begin
    if (commit) begin
      assume (u_gold.ready);
    end
  end
""")

    # The RTL's product is a function of x and y two edges earlier, so it meets
    # this relation. Both copies start from the same zeros, and so do their
    # products in the first two edges.
    add("  // products free in gold, and equal in the mutant on equal operands")
    for h in range(2):
        for m in range(4):
            x = f"x[{m}]" if m in (0, 3) else f"x[{m}][23:0]"
            name = f"same_{h}_{m}"
            unit = f"g_mac[{h}].u_mac"
            add(f"""  logic {name}_d1 = 1'b1;
  logic {name}_d2 = 1'b1;

  always_ff @(posedge clk) begin
    {name}_d1 <= u_gold.{unit}.{x} == u_mutant.{unit}.{x} && u_gold.{unit}.y[{m}] == u_mutant.{unit}.y[{m}];
    {name}_d2 <= {name}_d1;
  end

  always_comb begin
    if ({name}_d2) begin
      assume (u_mutant.{unit}.product[{m}] == u_gold.{unit}.product[{m}]);
    end
  end
""")

    add("""  wire       busy = u_gold.busy;
  wire [6:0] step = u_gold.step;
""")

    def after(step):
        return f"busy && step >= 7'd{step}"

    def word(h, back, field):
        return f"u_gold.program_word[{h}][step - 7'd{back}].{field}"

    def tag(h, back):
        return "{" + ", ".join(word(h, back, f) for f in ("last", "op", "row", "entry")) + "}"

    def same(name):
        return f"u_gold.{name} == u_mutant.{name}"

    # (condition, claim) pairs, the outputs with a load in tarn_eq first
    checks = [(None, "gold_p == mutant_p"), (None, "gold_taps == mutant_taps"),
              (None, "gold_tap_data == mutant_tap_data"),
              (None, "u_gold_broadcast.stage1_taps == u_mutant_broadcast.stage1_taps"),
              (None, same("window_q")), (None, same("error_q"))]

    # The clamp flag loads at the edge after a divide step, from the bounds of
    # that step. Mutant 107's engine runs on between updates, so its flag
    # matches only from the edge after the update's own load, before any
    # commit.
    if busy:
        checks += [(after(2), f"u_gold.divide_q == (step == 7'd{D_STEP + 1})"), (after(2), same("divide_q")),
                   (f"{after(2)} && u_gold.divide_q", same("inside_q")),
                   (after(D_STEP + 2), "gold_clamped == mutant_clamped")]
    else:
        checks += [(None, same("divide_q")), (None, same("inside_q")), (None, "gold_clamped == mutant_clamped")]

    # the RTL's engine follows its schedule
    checks += [(None, "busy || step == 7'd0"), (None, f"step <= 7'd{DONE_STEP}"),
               (None, f"u_gold.ready == (busy && step == 7'd{DONE_STEP})")]
    for h in range(2):
        unit = f"u_gold.g_mac[{h}].u_mac"
        checks.append((None, f"u_gold.issue_q[{h}] == u_gold.program_word[{h}][step]"))
        for s in range(3):
            checks.append((after(s + 2), f"{unit}.valid_q[{s}] == {word(h, s + 1, 'valid')}"))
            checks.append((after(s + 2), f"{unit}.first_q[{s}] == {word(h, s + 1, 'first')}"))
            checks.append((after(s + 2), f"{unit}.tag_q[{s}] == {tag(h, s + 1)}"))
        checks.append((after(WRITTEN), f"{unit}.result_valid == {word(h, WRITTEN - 1, 'valid')}"))
        checks.append((after(WRITTEN), f"{unit}.result_tag == {tag(h, WRITTEN - 1)}"))
    checks.append((f"{after(D_STEP + 1)} && step <= 7'd{K_STEP}", f"u_gold.u_recip.count == 5'(7'd{K_STEP} - step)"))
    checks.append((after(K_STEP), "u_gold.u_recip.count == 5'd0"))

    if busy:
        checks.append(("busy", "u_mutant.busy && u_mutant.step == step"))
        checks += [("busy", same(name)) for name in ("issue_q[0]", "issue_q[1]", "ready")]
        for name, first in mac_pipe + recip:
            # the operands of the capture cycle itself are the mutant's own
            first = 1 if bad == "early" and name == "g_mac[0].u_mac.x[0]" else first
            checks.append((after(first), same(name)))
        for h in range(2):
            for m in range(4):
                checks.append((after(3), f"same_{h}_{m}_d1"))
                checks.append((after(4), f"same_{h}_{m}_d2"))
        # one quotient bit is shifted in at each edge after the start
        checks.append((after(K_STEP), same("u_recip.quotient")))
        checks.append((f"{after(D_STEP + 1)} && step < 7'd{K_STEP}",
                       "((u_gold.u_recip.quotient ^ u_mutant.u_recip.quotient)"
                       f" & ((22'd1 << (step - 7'd{D_STEP + 1})) - 22'd1)) == 22'd0"))
    else:
        checks += [(None, same(name)) for name in ("busy", "step", "ready", "issue_q[0]", "issue_q[1]")]
        checks += [(None, same(name)) for name, first in mac_pipe + recip]
        checks.append((None, same("u_recip.quotient")))
        checks += [(None, f"same_{h}_{m}_d1 && same_{h}_{m}_d2") for h in range(2) for m in range(4)]

    for name, first in work:
        # stale tags write Pu of MAC 1 within four edges of a reset
        always = bad == "always" and name == "pu[3]"
        checks.append((None if always else after(first), same(name)))

    if share is None:
        add("  always_comb begin")
        for condition, claim in checks:
            add(f"    assert ({claim});" if condition is None else f"    if ({condition}) assert ({claim});")
        add("  end")
    else:
        part, parts = share
        add(f"  wire [{len(checks) - 1}:0] holds;")
        add("")
        for index, (condition, claim) in enumerate(checks):
            add(f"  assign holds[{index}] = {claim if condition is None else f'!({condition}) || ({claim})'};")
        add("""
  // This run checks its share of the invariants at each edge, given all of
  // them at the edge before. The runs together show the whole set inductive,
  // and each checks its share in the start state.
  logic held_before = 1'b1;

  always_ff @(posedge clk) begin
    held_before <= &holds;
  end

  always_comb begin
    assume (held_before);""")
        for index in range(part, len(checks), parts):
            add(f"    assert (holds[{index}]);")
        add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


RTL = ("tarn_async_fifo tarn_axis_rx tarn_axis_tx tarn_back tarn_broadcast tarn_clock_gate tarn_clock_mux "
       "tarn_context tarn_ctrl tarn_ctrl_desc tarn_eq tarn_front tarn_lane tarn_reset_sync tarn_rls tarn_rls_mac "
       "tarn_rls_mult tarn_rls_recip tarn_sram tarn_sync").split()


def loads(project):
    files = " ".join(f"{project}/rtl/{name}.sv" for name in RTL)
    return f"""read_slang --top tarn_eq --ignore-assertions --keep-hierarchy {files} {project}/tests/formal/lane_kit_cells.v
hierarchy -top tarn_eq
proc
opt_clean

# ready reaches only the unused-signal reduction, which opt_clean removes
select -assert-none tarn_eq/w:engine_ready %co1 tarn_eq/w:engine_ready %d

# the clamp flag is read by the controller alone, and there only with the commit
select -assert-count 1 tarn_eq/w:engine_clamped %co1 tarn_eq/w:engine_clamped %d
select -assert-count 1 tarn_eq/w:engine_clamped %co1 tarn_eq/w:engine_clamped %d tarn_eq/c:u_ctrl %i
select -set reader tarn_ctrl$*/w:engine_clamped %co1 tarn_ctrl$*/w:engine_clamped %d
select -assert-count 1 @reader
select -assert-count 1 @reader t:$logic_and %i
select -assert-count 1 @reader %ci1:+[A,B] tarn_ctrl$*/w:engine_commit %i
select -assert-count 1 tarn_eq/c:u_ctrl %co1:+[engine_commit] tarn_eq/c:u_rls %ci1:+[commit] %i w:* %i

# taps_next is read by the broadcast alone
select -assert-count 1 tarn_eq/w:engine_taps_next %co1 tarn_eq/w:engine_taps_next %d
select -assert-count 1 tarn_eq/w:engine_taps_next %co1 tarn_eq/w:engine_taps_next %d tarn_eq/c:u_broadcast %i

# and there it reaches the tap words only, while the commit reaches tap_load
select -assert-none */w:update_taps %co* */w:tap_load */w:stage1_load %u %i
select -assert-count 2 */w:load_update %co* */w:tap_load */w:stage1_load %u %i
"""


def protocol_sby():
    return """[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang --top port_engine_protocol tarn_ctrl_desc.sv tarn_ctrl.sv tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls_gated.sv port_engine_protocol.sv
hierarchy -top port_engine_protocol
proc
# the MACs and the reciprocal stay on the root clock, so their outputs are cut to free values
cutpoint w:u_rls.g_mac*.u_mac.result_* w:u_rls.g_mac*.u_mac.acc_* w:u_rls.u_recip.quotient
prep -top port_engine_protocol
memory_map
opt_clean
# every x of the front end becomes a free value in each cycle
setundef -anyseq
setundef -zero -init
opt -fast

[files]
src/tarn_ctrl_desc.sv
src/tarn_ctrl.sv
src/tarn_rls_mult.sv
src/tarn_rls_mac.sv
src/tarn_rls_recip.sv
src/tarn_rls_gated.sv
src/port_engine_protocol.sv
"""


def ports_sby(bad, source):
    if bad:
        options, engine = "mode bmc\ndepth 14", "abc bmc3"
    else:
        options, engine = "mode prove\ndepth 1", "smtbmc z3"
    return f"""[options]
{options}
timeout 840

[engines]
{engine}

[script]
read_slang --top port_engine_miter tarn_rls_mult.sv tarn_rls_mac.sv tarn_rls_recip.sv tarn_rls.sv tarn_rls_mutant.sv tarn_broadcast.sv {source}
hierarchy -top port_engine_miter
proc
# products become free values, tied by the miter's assumptions
cutpoint w:*.u_mult_?.product
prep -top port_engine_miter
memory_map
opt_clean
# every x of the front end becomes a free value in each cycle, one of its own in each copy
setundef -anyseq
setundef -zero -init
opt -full

[files]
src/tarn_rls_mult.sv
src/tarn_rls_mac.sv
src/tarn_rls_recip.sv
src/tarn_rls.sv
src/tarn_rls_mutant.sv
src/tarn_broadcast.sv
src/{source}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("build")
    parser.add_argument("mutant", choices=("valid", "busy"))
    parser.add_argument("mode", choices=("ports", "always", "early", "phase"))
    args = parser.parse_args()
    project, build = args.project, args.build

    gold, mutant = engine_copies(project, args.mutant)
    open(f"{build}/src/tarn_rls.sv", "w").write(gold)
    open(f"{build}/src/tarn_rls_mutant.sv", "w").write(mutant)
    if args.mode in ("always", "early"):
        open(f"{build}/src/port_engine_miter.sv", "w").write(miter(args.mutant, args.mode))
        open(f"{build}/ports.sby", "w").write(ports_sby(True, "port_engine_miter.sv"))
    else:
        for part in range(PARTS):
            source = f"port_engine_miter_{part}.sv"
            open(f"{build}/src/{source}", "w").write(miter(args.mutant, None, (part, PARTS)))
            open(f"{build}/ports_{part}.sby", "w").write(ports_sby(False, source))

    # a controller that captures at phase 40 commits 80 cycles later, before the engine is done
    ctrl, wrapper = protocol(project, 40 if args.mode == "phase" else None)
    open(f"{build}/src/tarn_ctrl.sv", "w").write(ctrl)
    open(f"{build}/src/tarn_rls_gated.sv", "w").write(gated_engine(project))
    open(f"{build}/src/port_engine_protocol.sv", "w").write(wrapper)
    open(f"{build}/protocol.sby", "w").write(protocol_sby())

    open(f"{build}/loads.ys", "w").write(loads(project))


if __name__ == "__main__":
    main()
