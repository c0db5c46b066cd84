  // the read words, while the RTL copy's last sram edge was a read
  for (genvar s = 0; s < 11; s++) begin : g_held
    logic held = 1'b0;

    always_ff @(posedge u_gold.u_context.g_sram[s].u_sram.clk) begin
      held <= u_gold.u_context.g_sram[s].u_sram.ce_safe;
    end

    always_comb begin
      if (held) begin
        assert (gold_read[128 * s +: 128] == mutant_read[128 * s +: 128]);
      end
    end
  end
