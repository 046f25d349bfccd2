// Readout issue block

module gzc_bank_ctrl_blocked (
  input logic clk,
  input logic rst_n,
  input logic write_load,
  input logic issue_blocked,
  input logic readout_go
);

  logic started = 1'b0;
  logic unreset_copy;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Rebuild issue_blocked without its reset, as the surviving mutant has it.
  // It starts from any value and keeps a stale one through a reset that
  // sees no clock edge.
  always_ff @(posedge clk) begin
    unreset_copy <= write_load;
  end

  // Compare only under readout_go, the one condition under which the
  // readout issue logic reads the register.
`ifdef WEAKENED
  always_comb begin
    if (started && rst_n) begin
      assert (unreset_copy == issue_blocked);
    end
  end
`else
  always_comb begin
    if (readout_go) begin
      assert (unreset_copy == issue_blocked);
    end
  end
`endif

endmodule

bind gzc_bank_ctrl gzc_bank_ctrl_blocked u_blocked (.*);
