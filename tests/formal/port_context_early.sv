  // the read words in the start cycle, one cycle before the capture takes them
  always_comb begin
    if (u_gold.u_ctrl.start) begin
      assert (gold_read == mutant_read);
    end
  end
