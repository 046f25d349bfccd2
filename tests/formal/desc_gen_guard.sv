// Descriptor stage 2 guard miter

module gzc_desc_gen_guard #(
  parameter int CANDIDATES = gzc_pkg::CANDIDATES_DEFAULT,
  parameter int LANE = 1
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     scan_en,
  input logic [1:0]               cur_zoom_passes,
  input logic [14:0]              cur_coarse_start,
  input logic [3:0]               cur_coarse_step,
  input logic [1:0]               cur_zoom_shift,
  input logic [4:0]               cur_guard,
  input logic                     next_enable,
  input logic [14:0]              next_coarse_start,
  input logic [3:0]               next_coarse_step,
  input logic [4:0]               next_guard,
  input logic                     lane_start,
  input logic [1:0]               pass_index,
  input logic                     marker,
  input logic                     marker_final,
  input logic                     result_valid,
  input logic [4:0]               result_pixel,
  input logic [15:0]              result_ambient,
  input logic [CANDIDATES-1:0]    result_found,
  input logic [CANDIDATES*5-1:0]  result_index,
  input logic [CANDIDATES*16-1:0] result_height,
  input logic [CANDIDATES*16-1:0] result_left,
  input logic [CANDIDATES*16-1:0] result_right,
  input logic                     dsc_ready,
  input logic [31:0]              ram0_read_data,
  input logic [31:0]              ram1_read_data,
  input logic                     fwd_ready
);

  localparam int C = CANDIDATES;

  logic        design_gates_sent;
  logic        design_result_ready;
  logic        design_dsc_valid;
  logic [31:0] design_dsc_data;
  logic        design_ram0_request;
  logic        design_ram0_write;
  logic [5:0]  design_ram0_word;
  logic [1:0]  design_ram0_half;
  logic [31:0] design_ram0_write_data;
  logic        design_ram1_request;
  logic        design_ram1_write;
  logic [5:0]  design_ram1_word;
  logic [1:0]  design_ram1_half;
  logic [31:0] design_ram1_write_data;
  logic        design_fwd_valid;
  logic [4:0]  design_fwd_pixel;
  logic        design_fwd_found;
  logic [4:0]  design_fwd_index;
  logic [15:0] design_fwd_height;
  logic [15:0] design_fwd_left;
  logic [15:0] design_fwd_right;
  logic [14:0] design_fwd_start;
  logic [15:0] design_fwd_ambient;

  logic        mutant_gates_sent;
  logic        mutant_result_ready;
  logic        mutant_dsc_valid;
  logic [31:0] mutant_dsc_data;
  logic        mutant_ram0_request;
  logic        mutant_ram0_write;
  logic [5:0]  mutant_ram0_word;
  logic [1:0]  mutant_ram0_half;
  logic [31:0] mutant_ram0_write_data;
  logic        mutant_ram1_request;
  logic        mutant_ram1_write;
  logic [5:0]  mutant_ram1_word;
  logic [1:0]  mutant_ram1_half;
  logic [31:0] mutant_ram1_write_data;
  logic        mutant_fwd_valid;
  logic [4:0]  mutant_fwd_pixel;
  logic        mutant_fwd_found;
  logic [4:0]  mutant_fwd_index;
  logic [15:0] mutant_fwd_height;
  logic [15:0] mutant_fwd_left;
  logic [15:0] mutant_fwd_right;
  logic [14:0] mutant_fwd_start;
  logic [15:0] mutant_fwd_ambient;

  // design and mutant on the same inputs
  gzc_desc_gen #(.CANDIDATES(C), .LANE(LANE)) u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cur_zoom_passes  (cur_zoom_passes),
    .cur_coarse_start (cur_coarse_start),
    .cur_coarse_step  (cur_coarse_step),
    .cur_zoom_shift   (cur_zoom_shift),
    .cur_guard        (cur_guard),
    .next_enable      (next_enable),
    .next_coarse_start(next_coarse_start),
    .next_coarse_step (next_coarse_step),
    .next_guard       (next_guard),
    .lane_start       (lane_start),
    .gates_sent       (design_gates_sent),
    .pass_index       (pass_index),
    .marker           (marker),
    .marker_final     (marker_final),
    .result_valid     (result_valid),
    .result_ready     (design_result_ready),
    .result_pixel     (result_pixel),
    .result_ambient   (result_ambient),
    .result_found     (result_found),
    .result_index     (result_index),
    .result_height    (result_height),
    .result_left      (result_left),
    .result_right     (result_right),
    .dsc_valid        (design_dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_data         (design_dsc_data),
    .ram0_request     (design_ram0_request),
    .ram0_write       (design_ram0_write),
    .ram0_word        (design_ram0_word),
    .ram0_half        (design_ram0_half),
    .ram0_write_data  (design_ram0_write_data),
    .ram0_read_data   (ram0_read_data),
    .ram1_request     (design_ram1_request),
    .ram1_write       (design_ram1_write),
    .ram1_word        (design_ram1_word),
    .ram1_half        (design_ram1_half),
    .ram1_write_data  (design_ram1_write_data),
    .ram1_read_data   (ram1_read_data),
    .fwd_valid        (design_fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_pixel        (design_fwd_pixel),
    .fwd_found        (design_fwd_found),
    .fwd_index        (design_fwd_index),
    .fwd_height       (design_fwd_height),
    .fwd_left         (design_fwd_left),
    .fwd_right        (design_fwd_right),
    .fwd_start        (design_fwd_start),
    .fwd_ambient      (design_fwd_ambient)
  );

  gzc_desc_gen_mutant #(.CANDIDATES(C), .LANE(LANE)) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cur_zoom_passes  (cur_zoom_passes),
    .cur_coarse_start (cur_coarse_start),
    .cur_coarse_step  (cur_coarse_step),
    .cur_zoom_shift   (cur_zoom_shift),
    .cur_guard        (cur_guard),
    .next_enable      (next_enable),
    .next_coarse_start(next_coarse_start),
    .next_coarse_step (next_coarse_step),
    .next_guard       (next_guard),
    .lane_start       (lane_start),
    .gates_sent       (mutant_gates_sent),
    .pass_index       (pass_index),
    .marker           (marker),
    .marker_final     (marker_final),
    .result_valid     (result_valid),
    .result_ready     (mutant_result_ready),
    .result_pixel     (result_pixel),
    .result_ambient   (result_ambient),
    .result_found     (result_found),
    .result_index     (result_index),
    .result_height    (result_height),
    .result_left      (result_left),
    .result_right     (result_right),
    .dsc_valid        (mutant_dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_data         (mutant_dsc_data),
    .ram0_request     (mutant_ram0_request),
    .ram0_write       (mutant_ram0_write),
    .ram0_word        (mutant_ram0_word),
    .ram0_half        (mutant_ram0_half),
    .ram0_write_data  (mutant_ram0_write_data),
    .ram0_read_data   (ram0_read_data),
    .ram1_request     (mutant_ram1_request),
    .ram1_write       (mutant_ram1_write),
    .ram1_word        (mutant_ram1_word),
    .ram1_half        (mutant_ram1_half),
    .ram1_write_data  (mutant_ram1_write_data),
    .ram1_read_data   (ram1_read_data),
    .fwd_valid        (mutant_fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_pixel        (mutant_fwd_pixel),
    .fwd_found        (mutant_fwd_found),
    .fwd_index        (mutant_fwd_index),
    .fwd_height       (mutant_fwd_height),
    .fwd_left         (mutant_fwd_left),
    .fwd_right        (mutant_fwd_right),
    .fwd_start        (mutant_fwd_start),
    .fwd_ambient      (mutant_fwd_ambient)
  );

  logic started = 1'b0;

  // assume reset from power-up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Hold scan_en low, as in operation. A high scan_en opens every buffer
  // entry's clock gate, so entries that hold queued descriptors load the
  // stage 2 word whether it is valid or not.
  always_comb begin
    assume (!scan_en);
  end

  // Compare every register but stage2_guard and dsc_data, which the mutant
  // may load differently while they are not valid. The registers are listed
  // by name, so a register added to the generator and left out here makes
  // the proof fail rather than pass.
  logic others_equal;

  assign others_equal =
      (u_design.slot_time == u_mutant.slot_time) &&
      (u_design.step1 == u_mutant.step1) &&
      (u_design.step2 == u_mutant.step2) &&
      (u_design.guard_shift0 == u_mutant.guard_shift0) &&
      (u_design.guard_shift1 == u_mutant.guard_shift1) &&
      (u_design.margin1 == u_mutant.margin1) &&
      (u_design.margin2 == u_mutant.margin2) &&
      (u_design.place_offset0 == u_mutant.place_offset0) &&
      (u_design.place_offset1 == u_mutant.place_offset1) &&
      (u_design.zoom_width == u_mutant.zoom_width) &&
      (u_design.job_active == u_mutant.job_active) &&
      (u_design.job_pass == u_mutant.job_pass) &&
      (u_design.job_final == u_mutant.job_final) &&
      (u_design.job_pending == u_mutant.job_pending) &&
      (u_design.pending_pass == u_mutant.pending_pass) &&
      (u_design.pending_final == u_mutant.pending_final) &&
      (u_design.final_marker_delayed == u_mutant.final_marker_delayed) &&
      (u_design.queue_count == u_mutant.queue_count) &&
      (u_design.queue_coarse == u_mutant.queue_coarse) &&
      (u_design.coarse_start == u_mutant.coarse_start) &&
      (u_design.coarse_guard == u_mutant.coarse_guard) &&
      (u_design.coarse_step == u_mutant.coarse_step) &&
      (u_design.candidate == u_mutant.candidate) &&
      (u_design.coarse_pixel == u_mutant.coarse_pixel) &&
      (u_design.coarse_candidate == u_mutant.coarse_candidate) &&
      (u_design.stage1_valid == u_mutant.stage1_valid) &&
      (u_design.stage1_kind == u_mutant.stage1_kind) &&
      (u_design.stage1_candidate == u_mutant.stage1_candidate) &&
      (u_design.stage1_record == u_mutant.stage1_record) &&
      (u_design.stage1_base == u_mutant.stage1_base) &&
      (u_design.stage1_peak == u_mutant.stage1_peak) &&
      (u_design.stage1_offset == u_mutant.stage1_offset) &&
      (u_design.stage1_width == u_mutant.stage1_width) &&
      (u_design.stage1_guard == u_mutant.stage1_guard) &&
      (u_design.stage1_step == u_mutant.stage1_step) &&
      (u_design.stage2_valid == u_mutant.stage2_valid) &&
      (u_design.stage2_kind == u_mutant.stage2_kind) &&
      (u_design.stage2_candidate == u_mutant.stage2_candidate) &&
      (u_design.stage2_record == u_mutant.stage2_record) &&
      (u_design.stage2_raw == u_mutant.stage2_raw) &&
      (u_design.stage2_width == u_mutant.stage2_width) &&
      (u_design.stage2_step == u_mutant.stage2_step) &&
      (u_design.buffer_count == u_mutant.buffer_count) &&
      (u_design.buffer_read == u_mutant.buffer_read) &&
      (u_design.buffer_write == u_mutant.buffer_write) &&
      (u_design.g_buffer[0].data == u_mutant.g_buffer[0].data) &&
      (u_design.g_buffer[1].data == u_mutant.g_buffer[1].data) &&
      (u_design.g_buffer[2].data == u_mutant.g_buffer[2].data) &&
      (u_design.g_buffer[0].u_gate.enable_latched == u_mutant.g_buffer[0].u_gate.enable_latched) &&
      (u_design.g_buffer[1].u_gate.enable_latched == u_mutant.g_buffer[1].u_gate.enable_latched) &&
      (u_design.g_buffer[2].u_gate.enable_latched == u_mutant.g_buffer[2].u_gate.enable_latched) &&
      (u_design.dsc_valid == u_mutant.dsc_valid) &&
      (u_design.word_ready == u_mutant.word_ready) &&
      (u_design.word_busy == u_mutant.word_busy) &&
      (u_design.word_macro == u_mutant.word_macro) &&
      (u_design.word_pixel[0] == u_mutant.word_pixel[0]) &&
      (u_design.word_pixel[1] == u_mutant.word_pixel[1]) &&
      (u_design.g_word[0].data == u_mutant.g_word[0].data) &&
      (u_design.g_word[1].data == u_mutant.g_word[1].data) &&
      (u_design.g_word[0].u_gate.enable_latched == u_mutant.g_word[0].u_gate.enable_latched) &&
      (u_design.g_word[1].u_gate.enable_latched == u_mutant.g_word[1].u_gate.enable_latched) &&
      (u_design.ram0_request == u_mutant.ram0_request) &&
      (u_design.ram0_write == u_mutant.ram0_write) &&
      (u_design.ram0_word == u_mutant.ram0_word) &&
      (u_design.ram0_half_q == u_mutant.ram0_half_q) &&
      (u_design.ram0_write_data == u_mutant.ram0_write_data) &&
      (u_design.ram1_request == u_mutant.ram1_request) &&
      (u_design.ram1_write == u_mutant.ram1_write) &&
      (u_design.ram1_word == u_mutant.ram1_word) &&
      (u_design.ram1_half_q == u_mutant.ram1_half_q) &&
      (u_design.ram1_write_data == u_mutant.ram1_write_data) &&
      (u_design.written1 == u_mutant.written1) &&
      (u_design.written2 == u_mutant.written2) &&
      (u_design.fetch_pass == u_mutant.fetch_pass) &&
      (u_design.fetch_pixel == u_mutant.fetch_pixel) &&
      (u_design.fetch_word == u_mutant.fetch_word) &&
      (u_design.read_pending[0] == u_mutant.read_pending[0]) &&
      (u_design.read_pending[1] == u_mutant.read_pending[1]) &&
      (u_design.read_pending[2] == u_mutant.read_pending[2]) &&
      (u_design.read_pending[3] == u_mutant.read_pending[3]) &&
      (u_design.read_macro == u_mutant.read_macro) &&
      (u_design.read_entry == u_mutant.read_entry) &&
      (u_design.read_word == u_mutant.read_word) &&
      (u_design.read_last == u_mutant.read_last) &&
      (u_design.g_record[0].data == u_mutant.g_record[0].data) &&
      (u_design.g_record[1].data == u_mutant.g_record[1].data) &&
      (u_design.g_record[0].u_gate.enable_latched == u_mutant.g_record[0].u_gate.enable_latched) &&
      (u_design.g_record[1].u_gate.enable_latched == u_mutant.g_record[1].u_gate.enable_latched) &&
      (u_design.record_valid == u_mutant.record_valid) &&
      (u_design.record_reserved == u_mutant.record_reserved) &&
      (u_design.fwd_valid == u_mutant.fwd_valid) &&
      (u_design.fwd_pixel == u_mutant.fwd_pixel) &&
      (u_design.fwd_ambient == u_mutant.fwd_ambient) &&
      (u_design.fwd_found == u_mutant.fwd_found) &&
      (u_design.fwd_index == u_mutant.fwd_index) &&
      (u_design.fwd_height == u_mutant.fwd_height) &&
      (u_design.fwd_left == u_mutant.fwd_left) &&
      (u_design.fwd_right == u_mutant.fwd_right) &&
      (u_design.fwd_start == u_mutant.fwd_start);

  // start both copies from the same free power-up state
  always_comb begin
    if (!started) begin
      assume (others_equal);
      assume (u_design.stage2_guard == u_mutant.stage2_guard);
      assume (u_design.dsc_data == u_mutant.dsc_data);
    end
  end

  // Keep the buffer pointers and candidate counters in range. A read past
  // the end of a buffer or a candidate field is undefined in each copy, so
  // the induction step needs these invariants.
  always_comb begin
    assert (u_design.buffer_read < 2'(u_design.BUFFER_DEPTH));
    assert (u_design.buffer_write < 2'(u_design.BUFFER_DEPTH));
    assert (u_design.candidate <= u_design.LAST_CANDIDATE);
    assert (u_design.coarse_candidate <= u_design.LAST_CANDIDATE);
  end

  // Compare the guard while stage 2 holds a gate, and the descriptor while
  // it is valid. Every other output and register is compared in every cycle.
  always_comb begin
    assert (others_equal);
    if (u_design.stage2_valid) begin
      assert (u_design.stage2_guard == u_mutant.stage2_guard);
    end
`ifdef EVERY_CYCLE
    assert (design_dsc_data == mutant_dsc_data);
`else
    if (design_dsc_valid) begin
      assert (design_dsc_data == mutant_dsc_data);
    end
`endif
    assert (design_gates_sent == mutant_gates_sent);
    assert (design_result_ready == mutant_result_ready);
    assert (design_dsc_valid == mutant_dsc_valid);
    assert (design_ram0_request == mutant_ram0_request);
    assert (design_ram0_write == mutant_ram0_write);
    assert (design_ram0_word == mutant_ram0_word);
    assert (design_ram0_half == mutant_ram0_half);
    assert (design_ram0_write_data == mutant_ram0_write_data);
    assert (design_ram1_request == mutant_ram1_request);
    assert (design_ram1_write == mutant_ram1_write);
    assert (design_ram1_word == mutant_ram1_word);
    assert (design_ram1_half == mutant_ram1_half);
    assert (design_ram1_write_data == mutant_ram1_write_data);
    assert (design_fwd_valid == mutant_fwd_valid);
    assert (design_fwd_pixel == mutant_fwd_pixel);
    assert (design_fwd_found == mutant_fwd_found);
    assert (design_fwd_index == mutant_fwd_index);
    assert (design_fwd_height == mutant_fwd_height);
    assert (design_fwd_left == mutant_fwd_left);
    assert (design_fwd_right == mutant_fwd_right);
    assert (design_fwd_start == mutant_fwd_start);
    assert (design_fwd_ambient == mutant_fwd_ambient);
  end

endmodule
