// Clock gate model

module gzc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Model the kit cell by its function, a latch open while the clock is low
  // and an AND gate. The proofs run in multiclock mode, so a flop on the
  // gated clock loads only in the cycles that its enable allows.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
