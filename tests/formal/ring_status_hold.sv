// Status hold register of the ring crossing

module gzc_ring_status_hold #(
  parameter int W = 51
) (
  input logic         clk,
  input logic         rst_n,
  input logic         status_request_seen,
  input logic         status_ack,
  input logic [W-1:0] status_hold
);

  logic         started = 1'b0;
  logic         ack_before;
  logic         request_before;
  logic [W-1:0] hold_before;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the crossing's values before the latest core clock edge
  always_ff @(posedge clk) begin
    ack_before <= status_ack;
    request_before <= status_request_seen;
    hold_before <= status_hold;
  end

  // The ring copies status_hold into its mirror while it sees status_ack
  // high, so the hold register must not move at a core clock edge that
  // finds status_ack high.
  always_comb begin
    if (started && ack_before) begin
      assert (status_hold == hold_before);
    end
  end

endmodule

bind gzc_ring gzc_ring_status_hold #(.W($bits(status_hold))) u_status_hold (.*);
