// Candidate list mutant miter

module gzc_finder_miter #(
  parameter int CANDIDATES = gzc_pkg::CANDIDATES_DEFAULT
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [15:0] threshold,
  input logic        zoom,
  input logic        pixel_start,
  input logic        word_valid,
  input logic [7:0]  word_addr,
  input logic [63:0] word_data,
  input logic        result_ready
);

  localparam int C = CANDIDATES;

  logic            design_pixel_allow;
  logic            design_result_valid;
  logic [4:0]      design_result_pixel;
  logic [15:0]     design_result_ambient;
  logic [C-1:0]    design_result_found;
  logic [C*5-1:0]  design_result_index;
  logic [C*16-1:0] design_result_height;
  logic [C*16-1:0] design_result_left;
  logic [C*16-1:0] design_result_right;

  logic            mutant_pixel_allow;
  logic            mutant_result_valid;
  logic [4:0]      mutant_result_pixel;
  logic [15:0]     mutant_result_ambient;
  logic [C-1:0]    mutant_result_found;
  logic [C*5-1:0]  mutant_result_index;
  logic [C*16-1:0] mutant_result_height;
  logic [C*16-1:0] mutant_result_left;
  logic [C*16-1:0] mutant_result_right;

  // design and mutant on the same inputs
  gzc_finder #(.CANDIDATES(C)) u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .zoom           (zoom),
    .pixel_allow    (design_pixel_allow),
    .pixel_start    (pixel_start),
    .word_valid     (word_valid),
    .word_addr      (word_addr),
    .word_data      (word_data),
    .result_valid   (design_result_valid),
    .result_ready   (result_ready),
    .result_pixel   (design_result_pixel),
    .result_ambient (design_result_ambient),
    .result_found   (design_result_found),
    .result_index   (design_result_index),
    .result_height  (design_result_height),
    .result_left    (design_result_left),
    .result_right   (design_result_right)
  );

  gzc_finder_mutant #(.CANDIDATES(C)) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .zoom           (zoom),
    .pixel_allow    (mutant_pixel_allow),
    .pixel_start    (pixel_start),
    .word_valid     (word_valid),
    .word_addr      (word_addr),
    .word_data      (word_data),
    .result_valid   (mutant_result_valid),
    .result_ready   (result_ready),
    .result_pixel   (mutant_result_pixel),
    .result_ambient (mutant_result_ambient),
    .result_found   (mutant_result_found),
    .result_index   (mutant_result_index),
    .result_height  (mutant_result_height),
    .result_left    (mutant_result_left),
    .result_right   (mutant_result_right)
  );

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

  // Start both copies from the same power-up state, which is free. The
  // registers are listed by name, so a register added to the finder and
  // left out here makes the proof fail rather than pass.
  logic states_equal;

  assign states_equal =
      (u_design.previous_word == u_mutant.previous_word) &&
      (u_design.pixel_zoom == u_mutant.pixel_zoom) &&
      (u_design.stage_valid == u_mutant.stage_valid) &&
      (u_design.stage_first == u_mutant.stage_first) &&
      (u_design.stage_last == u_mutant.stage_last) &&
      (u_design.stage_zoom == u_mutant.stage_zoom) &&
      (u_design.stage_word == u_mutant.stage_word) &&
      (u_design.stage_pixel == u_mutant.stage_pixel) &&
      (u_design.stage_x == u_mutant.stage_x) &&
      (u_design.stage_y == u_mutant.stage_y) &&
      (u_design.stage_tail_q == u_mutant.stage_tail_q) &&
      (u_design.stage_x_beats_y == u_mutant.stage_x_beats_y) &&
      (u_design.stage_x_beats_tail == u_mutant.stage_x_beats_tail) &&
      (u_design.stage_y_beats_tail == u_mutant.stage_y_beats_tail) &&
      (u_design.stage_half_q == u_mutant.stage_half_q) &&
      (u_design.stage_border == u_mutant.stage_border) &&
      (u_design.pair_low == u_mutant.pair_low) &&
      (u_design.pair_high == u_mutant.pair_high) &&
      (u_design.sum_partial == u_mutant.sum_partial) &&
      (u_design.half_a_q == u_mutant.half_a_q) &&
      (u_design.list == u_mutant.list) &&
      (u_design.done_valid == u_mutant.done_valid) &&
      (u_design.done_pixel == u_mutant.done_pixel) &&
      (u_design.done_sum == u_mutant.done_sum) &&
      (u_design.head_valid == u_mutant.head_valid) &&
      (u_design.spare_valid == u_mutant.spare_valid) &&
      (u_design.head == u_mutant.head) &&
      (u_design.spare == u_mutant.spare) &&
      (u_design.pending == u_mutant.pending) &&
      (u_design.pixel_allow == u_mutant.pixel_allow) &&
      (u_design.u_head_gate.enable_latched == u_mutant.u_head_gate.enable_latched) &&
      (u_design.u_spare_gate.enable_latched == u_mutant.u_spare_gate.enable_latched);

  always_comb begin
    if (!started) begin
      assume (states_equal);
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

  // compare every output and register in every cycle
  always_comb begin
    assert (states_equal);
    assert (design_pixel_allow == mutant_pixel_allow);
    assert (design_result_valid == mutant_result_valid);
    assert (design_result_pixel == mutant_result_pixel);
    assert (design_result_ambient == mutant_result_ambient);
    assert (design_result_found == mutant_result_found);
    assert (design_result_index == mutant_result_index);
    assert (design_result_height == mutant_result_height);
    assert (design_result_left == mutant_result_left);
    assert (design_result_right == mutant_result_right);
  end

endmodule
