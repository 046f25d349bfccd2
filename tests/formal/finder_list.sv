// Candidate list entries

module gzc_finder_list #(
  parameter int CANDIDATES = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic [7:0]  word_addr,
  input logic        stage_valid,
  input logic        stage_first,
  input logic        stage_zoom,
  input logic [70:0] stage_x,
  input logic [70:0] stage_y,
  input logic [70:0] stage_tail,
  input logic [70:0] list [CANDIDATES]
);

  // An entry is {valid, index[4:0], height[15:0], left, right, margin[16:0]}.
  localparam int VALID = 70;
  localparam int HEIGHT = 49;

`ifdef WEAKENED
  localparam logic [15:0] MIN_HEIGHT = 16'd2;
`else
  localparam logic [15:0] MIN_HEIGHT = 16'd1;
`endif

  logic       started = 1'b0;
  logic [2:0] next_word;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Assume the words of a pixel arrive in order 0 to 7, as the bank
  // controller's readout pointer counts. A reset restarts both counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 3'd0;
    end else if (word_valid) begin
      next_word <= next_word + 3'd1;
    end
  end

`ifndef ANY_ORDER
  always_comb begin
    if (word_valid) begin
      assume (word_addr[2:0] == next_word);
    end
  end
`endif

  // check the coarse insertion inputs after the first word
  always_comb begin
    if (stage_valid && !stage_first && !stage_zoom) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (!list[i][VALID]) begin
          assert (list[i] == '0);
        end
      end
      if (stage_x[VALID]) begin
        assert (stage_x[HEIGHT +: 16] >= MIN_HEIGHT);
      end
      if (stage_y[VALID]) begin
        assert (stage_y[HEIGHT +: 16] >= MIN_HEIGHT);
      end
      if (stage_tail[VALID]) begin
        assert (stage_tail[HEIGHT +: 16] >= MIN_HEIGHT);
      end
    end
  end

endmodule

bind gzc_finder gzc_finder_list #(.CANDIDATES(CANDIDATES)) u_list (.*);
