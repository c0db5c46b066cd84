#!/usr/bin/env python3
import argparse
import re
import sys

SRAMS = 11
WORD = 128


def fail(message):
    sys.exit(f"mutant_top_port_context: {message}")


def once(text, part):
    if text.count(part) != 1:
        fail(f"{part.strip().splitlines()[0]!r} is not in tarn_eq.sv exactly once")
    return text.index(part)


def instance(text, header):
    start = once(text, header)
    return text[start:text.index("\n  );\n", start) + len("\n  );\n")]


def names(expression):
    return re.findall(r"\b[A-Za-z_]\w*\b", expression)


def declarations(text):
    found = {}
    pattern = r"^\s*(?:input\s+|output\s+)?(?:wire|logic)\s*(\[[^\]]*\])?\s*(\w+)\s*(?:[;,=]|$)"
    for match in re.finditer(pattern, text, re.M):
        found.setdefault(match.group(2), match.group(1) or "")
    return found


def declare(kind, width, name):
    return "  " + " ".join(part for part in (kind, width, name) if part)


def listed(path):
    return sorted(line.strip().split("/", 1)[1] for line in open(path) if line.strip())


def region(top, ctrl_module, inputs, outputs):
    blocks = [instance(top, "  tarn_clock_gate u_sram_gate ("),
              instance(top, "  tarn_ctrl u_ctrl ("),
              instance(top, "  tarn_context u_context (")]

    # the enable flop sits in a block with the other gates' flops
    line = "    sram_enable <= sram_gate_next | hold_open;\n"
    at = once(top, line)
    opening = top.rindex("  always_ff", 0, at)
    if not top.startswith("  always_ff @(posedge dsp_root) begin\n", opening) or "\n  end\n" in top[opening:at]:
        fail("sram_enable is no longer a dsp_root flop")
    enable = "  always_ff @(posedge dsp_root) begin\n" + line + "  end\n"

    used = set(names(line)) | {"dsp_root"}
    for text in blocks:
        for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", text):
            used.update(names(expression))
    widths = declarations(top)
    unknown = sorted(used - set(widths))
    if unknown:
        fail(f"no declaration in tarn_eq.sv for {' '.join(unknown)}")
    stray = sorted(set(inputs + outputs) - used)
    if stray:
        fail(f"the cut has ports that the copied blocks do not use: {' '.join(stray)}")
    inner = sorted(used - set(inputs) - set(outputs))

    modules = []
    for copy, ctrl in (("gold", "tarn_ctrl"), ("mutant", ctrl_module)):
        ports = [declare("input wire", widths[name], name) for name in inputs]
        ports += [declare("output logic", widths[name], name) for name in outputs]
        lines = [f"module port_context_region_{copy} (", ",\n".join(ports), ");", ""]
        lines += [declare("logic", widths[name], name) + ";" for name in inner]
        lines.append("")
        lines.append(enable)
        for text in blocks:
            lines.append(text.replace("  tarn_ctrl u_ctrl (", f"  {ctrl} u_ctrl (") if copy == "mutant" else text)
        lines.append("endmodule")
        modules.append("\n".join(lines) + "\n")
    return "\n".join(modules), inner, widths


def registers(rtl, unmatched):
    checks = []
    for module, prefix in (("tarn_ctrl", "u_ctrl."), ("tarn_ctrl_desc", "u_ctrl.u_desc.")):
        text = open(f"{rtl}/{module}.sv").read()
        for name in sorted(set(re.findall(r"^\s+(\w+)(?:\[[^]]*\])?\s*<=", text, re.M))):
            if name not in unmatched:
                checks.append(f"    assert (u_gold.{prefix}{name} == u_mutant.{prefix}{name});")
    return checks


def miter(inputs, outputs, widths, checks, extra):
    free = [name for name in inputs if name not in ("dsp_root", "scan_mode")]
    ports = [declare("input wire", widths[name], name) for name in free]
    for name in ("read_shared", "read_own", "gold_unknown", "mutant_unknown"):
        ports.append(f"  input wire [{SRAMS * WORD - 1}:0] {name}")
    lines = ["module port_context_miter (", ",\n".join(ports), ");", ""]

    lines.append("""\
  // One step is half a dsp_root period. The clock and the past values come
  // from global-clock registers, which read_slang cannot write.
  wire dsp_root;
  wire gold_clock_q;
  wire mutant_clock_q;

  port_context_clock u_clock (
    .clock (dsp_root)
  );

  port_context_past u_past (
    .now  ({u_gold.sram_clk, u_mutant.sram_clk}),
    .past ({gold_clock_q, mutant_clock_q})
  );
""")
    for name in outputs:
        lines.append(declare("wire", widths[name], f"gold_{name}") + ";")
        lines.append(declare("wire", widths[name], f"mutant_{name}") + ";")
    lines.append("")

    # scan_mode low, as in func mode
    for copy in ("gold", "mutant"):
        connections = [f"    .{name} ({name})" for name in inputs if name != "scan_mode"]
        connections.append("    .scan_mode (1'b0)")
        connections += [f"    .{name} ({copy}_{name})" for name in outputs]
        lines += [f"  port_context_region_{copy} u_{copy} (", ",\n".join(connections), "  );", ""]

    lines.append(f"""\
  // sram macros
  wire [{SRAMS - 1}:0] gold_write;
  wire [{SRAMS - 1}:0] mutant_write;
  wire [{SRAMS * WORD - 1}:0] gold_read;
  wire [{SRAMS * WORD - 1}:0] mutant_read;

  for (genvar s = 0; s < {SRAMS}; s++) begin : g_sram
    wire         gold_ce = u_gold.u_context.g_sram[s].u_sram.ce_safe;
    wire         gold_we = u_gold.u_context.g_sram[s].u_sram.we;
    wire [7:0]   gold_address = u_gold.u_context.g_sram[s].u_sram.addr;
    wire [127:0] gold_data = u_gold.u_context.g_sram[s].u_sram.wdata;
    wire         mutant_ce = u_mutant.u_context.g_sram[s].u_sram.ce_safe;
    wire         mutant_we = u_mutant.u_context.g_sram[s].u_sram.we;
    wire [7:0]   mutant_address = u_mutant.u_context.g_sram[s].u_sram.addr;
    wire [127:0] mutant_data = u_mutant.u_context.g_sram[s].u_sram.wdata;

    assign gold_read[{WORD} * s +: {WORD}] = u_gold.u_context.g_sram[s].u_sram.rdata;
    assign mutant_read[{WORD} * s +: {WORD}] = u_mutant.u_context.g_sram[s].u_sram.rdata;

    // The array is not modeled. A read word is free, and the same in both
    // copies when both read one address at one edge, since every write is
    // asserted equal below. The X after an edge with ce low is free and
    // differs between the copies.
    wire same_read = gold_ce && mutant_ce && gold_address == mutant_address;

    assign u_gold.u_context.g_sram[s].u_sram.u_ram.read_word = read_shared[{WORD} * s +: {WORD}];
    assign u_gold.u_context.g_sram[s].u_sram.u_ram.unknown_word = gold_unknown[{WORD} * s +: {WORD}];
    assign u_mutant.u_context.g_sram[s].u_sram.u_ram.read_word =
      same_read ? read_shared[{WORD} * s +: {WORD}] : read_own[{WORD} * s +: {WORD}];
    assign u_mutant.u_context.g_sram[s].u_sram.u_ram.unknown_word = mutant_unknown[{WORD} * s +: {WORD}];

    // writes, taken at the pins' values before the edge
    wire         gold_write_q;
    wire [7:0]   gold_address_q;
    wire [127:0] gold_data_q;
    wire         mutant_write_q;
    wire [7:0]   mutant_address_q;
    wire [127:0] mutant_data_q;

    port_context_past_pins u_gold_pins (
      .now  ({{gold_ce && gold_we, gold_address, gold_data}}),
      .past ({{gold_write_q, gold_address_q, gold_data_q}})
    );

    port_context_past_pins u_mutant_pins (
      .now  ({{mutant_ce && mutant_we, mutant_address, mutant_data}}),
      .past ({{mutant_write_q, mutant_address_q, mutant_data_q}})
    );

    assign gold_write[s] = u_gold.sram_clk && !gold_clock_q && gold_write_q;
    assign mutant_write[s] = u_mutant.sram_clk && !mutant_clock_q && mutant_write_q;

    always_comb begin
      assert (gold_write[s] == mutant_write[s]);
      if (gold_write[s]) begin
        assert (gold_address_q == mutant_address_q);
        assert (gold_data_q == mutant_data_q);
      end
    end

    // induction strengthening: the falling-edge registers hold the
    // controller's flops in the low phase
    always_comb begin
      assert (u_gold.u_context.g_sram[s].ce_fall == u_mutant.u_context.g_sram[s].ce_fall);
      assert (u_gold.u_context.g_sram[s].we_fall == u_mutant.u_context.g_sram[s].we_fall);
      assert (u_gold.u_context.g_sram[s].data_fall == u_mutant.u_context.g_sram[s].data_fall);
      if (!dsp_root) begin
        assert (u_gold.u_context.g_sram[s].ce_fall == u_gold.u_ctrl.sram_access);
        assert (u_gold.u_context.g_sram[s].we_fall == u_gold.u_ctrl.store);
        assert (u_gold.u_context.g_sram[s].addr_fall == u_gold.u_ctrl.sram_address);
        assert (u_mutant.u_context.g_sram[s].addr_fall == u_mutant.u_ctrl.sram_address);
      end
    end
  end

  // every output of the region with a load in tarn_eq
  always_comb begin""")
    for name in outputs:
        lines.append(f"    assert (gold_{name} == mutant_{name});")
    lines.append("  end")
    lines.append("")
    lines.append("  // induction strengthening: the controllers' registers")
    lines.append("  always_comb begin")
    lines += checks
    lines.append("  end")
    lines.append("")
    lines.append(f"""\
  // A start sets the read access and the gate enable for the next edge,
  // and the capture in the cycle after takes that read.
  always_comb begin
    if (u_gold.u_ctrl.start) begin
      assert (u_gold.u_ctrl.sram_access && !u_gold.u_ctrl.store);
    end
    if (u_gold.u_ctrl.start || u_gold.u_ctrl.start_cycle2 || u_gold.u_ctrl.sram_access) begin
      assert (u_gold.sram_enable);
    end
    if (u_mutant.u_ctrl.start || u_mutant.u_ctrl.start_cycle2 || u_mutant.u_ctrl.sram_access) begin
      assert (u_mutant.sram_enable);
    end
    if (u_gold.u_ctrl.start_cycle2 && u_gold.u_ctrl.use_stored) begin
      assert (gold_read == mutant_read);
    end
  end
""")
    if extra:
        lines.append(open(extra).read().rstrip())
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CLOCK = """\
module port_context_clock (
  output reg clock
);

  initial clock = 1'b0;

  always @($global_clock) begin
    clock <= !clock;
  end

endmodule
"""


def past(name, width):
    return f"""\
module {name} (
  input  wire [{width - 1}:0] now,
  output reg  [{width - 1}:0] past
);

  initial past = {width}'d0;

  always @($global_clock) begin
    past <= now;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("inputs")
    parser.add_argument("outputs")
    parser.add_argument("target")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--ctrl", default="tarn_ctrl_mutant")
    parser.add_argument("--unmatched", nargs="*", default=[])
    parser.add_argument("--extra")
    args = parser.parse_args()

    top = open(f"{args.rtl}/tarn_eq.sv").read()
    inputs = listed(args.inputs)
    outputs = listed(args.outputs)
    if "dsp_root" not in inputs or "scan_mode" not in inputs:
        fail("the cut has no dsp_root or scan_mode input")
    text, inner, widths = region(top, args.ctrl, inputs, outputs)
    open(f"{args.target}/port_context_region.sv", "w").write(text)
    open(f"{args.target}/port_context_miter.sv", "w").write(
        miter(inputs, outputs, widths, registers(args.rtl, args.unmatched), args.extra))
    open(f"{args.target}/port_context_past.v", "w").write(
        CLOCK + "\n" + past("port_context_past", 2) + "\n" + past("port_context_past_pins", 1 + 8 + WORD))
    kit = open(args.kit).read()
    blackbox = re.search(r"\(\* blackbox \*\)\s*module fakeram_256x128\b.*?endmodule\n", kit, re.S)
    if not blackbox:
        fail("no blackbox of the sram macro in the kit cells")
    open(f"{args.target}/port_context_cells.v", "w").write(kit.replace(blackbox.group(0), ""))
    open(f"{args.target}/inner.txt", "w").write("\n".join(inner) + "\n")


if __name__ == "__main__":
    main()
