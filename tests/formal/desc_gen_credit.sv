// Descriptor buffer credit

module gzc_desc_gen_credit (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] buffer_count,
  input logic       stage1_valid,
  input logic       stage2_valid
);

`ifdef WEAKENED
  localparam int LIMIT = 2;
`else
  localparam int LIMIT = 3;
`endif

  logic       started = 1'b0;
  logic [3:0] credit_used;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count in four bits so that the check itself cannot wrap. The
  // generator's three-bit sum is exact while this stays at 3 or below.
  assign credit_used = 4'(buffer_count) + 4'(stage1_valid) + 4'(stage2_valid);

  always_comb begin
    assert (credit_used <= 4'(LIMIT));
  end

endmodule

bind gzc_desc_gen gzc_desc_gen_credit u_credit (.*);
