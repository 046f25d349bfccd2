// Prefetch pixel counter

module gzc_desc_gen_fetch #(
  parameter int WORDS = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write_first_pass,
  input logic       read0_go,
  input logic       read1_go,
  input logic       fetch_word,
  input logic [1:0] fetch_pass,
  input logic [4:0] fetch_pixel
);

  logic       started = 1'b0;
  logic [4:0] unreset_copy;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Rebuild fetch_pixel without its reset, as the surviving mutant has it.
  // It starts from any value and follows its load logic through a reset.
  always_ff @(posedge clk) begin
    if (write_first_pass) begin
      unreset_copy <= 5'd2;
    end else if ((read0_go || read1_go) && 32'(fetch_word) == WORDS - 1) begin
      unreset_copy <= unreset_copy + 5'd1;
    end
  end

  // Compare only while a pass is fetched, since every read of fetch_pixel
  // is gated by fetch_pass
`ifdef WEAKENED
  always_comb begin
    if (started && rst_n) begin
      assert (unreset_copy == fetch_pixel);
    end
  end
`else
  always_comb begin
    if (fetch_pass != 2'd0) begin
      assert (unreset_copy == fetch_pixel);
    end
  end
`endif

endmodule

bind gzc_desc_gen gzc_desc_gen_fetch #(.WORDS(WORDS)) u_fetch (.*);
