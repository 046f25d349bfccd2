// Descriptor buffer credit

module gzc_desc_gen_credit #(
  parameter int BUFFER_DEPTH = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] buffer_count,
  input logic       stage1_valid,
  input logic       stage2_valid,
  input logic       credit_ok
);

`ifdef WEAKENED
  localparam int LIMIT = 2;
`else
  localparam int LIMIT = 3;
`endif

  logic       started = 1'b0;
  logic [3:0] credit_used;
  logic [2:0] credit_sum;
  logic [2:0] mutant_sum;
  logic       mutant_credit_ok;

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

  // Rebuild credit_ok with bit 2 of its sum held at 0, as the surviving
  // mutant has it, and compare it with the generator's own in every cycle.
  assign credit_sum = buffer_count + 3'(stage1_valid) + 3'(stage2_valid);

`ifdef WRONG_BIT
  assign mutant_sum = {credit_sum[2], 1'b0, credit_sum[0]};
`else
  assign mutant_sum = {1'b0, credit_sum[1:0]};
`endif

  assign mutant_credit_ok = mutant_sum < 3'(BUFFER_DEPTH);

  always_comb begin
    assert (mutant_credit_ok == credit_ok);
  end

endmodule

bind gzc_desc_gen gzc_desc_gen_credit #(.BUFFER_DEPTH(BUFFER_DEPTH)) u_credit (.*);
