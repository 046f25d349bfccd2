// Bank controller half-word miter

module gzc_bank_halves #(
  parameter int CANDIDATES = gzc_pkg::CANDIDATES_DEFAULT
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        evt_valid,
  input logic [23:0] evt_data,
  input logic [1:0]  pass_count,
  input logic        lane_start,
  input logic        frame_release,
  input logic        running,
  input logic        gates_sent,
  input logic        pixel_allow,
  input logic [7:0]  tracked,
  input logic [63:0] other_data
);

  logic        saturation_evt_ready;
  logic [1:0]  saturation_pass_index;
  logic        saturation_marker;
  logic        saturation_marker_final;
  logic        saturation_readout_active;
  logic        saturation_readout_done;
  logic        saturation_dropped_hit;
  logic        saturation_event_error;
  logic        saturation_discarded_event;
  logic        saturation_bin_saturated;
  logic        saturation_enable;
  logic        saturation_write;
  logic [7:0]  saturation_addr;
  logic [63:0] saturation_write_data;
  logic [63:0] saturation_read_data;
  logic        saturation_pixel_start;
  logic        saturation_word_valid;
  logic [7:0]  saturation_word_addr;
  logic [63:0] saturation_word_data;

  logic        lowpower_evt_ready;
  logic [1:0]  lowpower_pass_index;
  logic        lowpower_marker;
  logic        lowpower_marker_final;
  logic        lowpower_readout_active;
  logic        lowpower_readout_done;
  logic        lowpower_dropped_hit;
  logic        lowpower_event_error;
  logic        lowpower_discarded_event;
  logic        lowpower_bin_saturated;
  logic [1:0]  lowpower_enable;
  logic        lowpower_write;
  logic [7:0]  lowpower_addr;
  logic [63:0] lowpower_write_data;
  logic [63:0] lowpower_read_data;
  logic        lowpower_pixel_start;
  logic        lowpower_word_valid;
  logic [7:0]  lowpower_word_addr;
  logic [63:0] lowpower_word_data;

  // release 1.1 and release 1.2 on the same inputs
  gzc_bank_ctrl_saturation #(.CANDIDATES(CANDIDATES)) u_saturation (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_ready      (saturation_evt_ready),
    .evt_data       (evt_data),
    .pass_count     (pass_count),
    .lane_start     (lane_start),
    .frame_release  (frame_release),
    .running        (running),
    .gates_sent     (gates_sent),
    .pass_index     (saturation_pass_index),
    .marker         (saturation_marker),
    .marker_final   (saturation_marker_final),
    .readout_active (saturation_readout_active),
    .readout_done   (saturation_readout_done),
    .dropped_hit    (saturation_dropped_hit),
    .event_error    (saturation_event_error),
    .discarded_event(saturation_discarded_event),
    .bin_saturated  (saturation_bin_saturated),
    .bank_enable    (saturation_enable),
    .bank_write     (saturation_write),
    .bank_addr      (saturation_addr),
    .bank_write_data(saturation_write_data),
    .bank_read_data (saturation_read_data),
    .pixel_allow    (pixel_allow),
    .pixel_start    (saturation_pixel_start),
    .word_valid     (saturation_word_valid),
    .word_addr      (saturation_word_addr),
    .word_data      (saturation_word_data)
  );

  gzc_bank_ctrl #(.CANDIDATES(CANDIDATES)) u_lowpower (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_ready      (lowpower_evt_ready),
    .evt_data       (evt_data),
    .pass_count     (pass_count),
    .lane_start     (lane_start),
    .frame_release  (frame_release),
    .running        (running),
    .gates_sent     (gates_sent),
    .pass_index     (lowpower_pass_index),
    .marker         (lowpower_marker),
    .marker_final   (lowpower_marker_final),
    .readout_active (lowpower_readout_active),
    .readout_done   (lowpower_readout_done),
    .dropped_hit    (lowpower_dropped_hit),
    .event_error    (lowpower_event_error),
    .discarded_event(lowpower_discarded_event),
    .bin_saturated  (lowpower_bin_saturated),
    .bank_enable    (lowpower_enable),
    .bank_write     (lowpower_write),
    .bank_addr      (lowpower_addr),
    .bank_write_data(lowpower_write_data),
    .bank_read_data (lowpower_read_data),
    .pixel_allow    (pixel_allow),
    .pixel_start    (lowpower_pixel_start),
    .word_valid     (lowpower_word_valid),
    .word_addr      (lowpower_word_addr),
    .word_data      (lowpower_word_data)
  );

  // Model each macro by its word at the tracked address and its output
  // register, which holds while the macro is disabled or writing. A read of
  // any other address returns other_data, the same in both releases.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [31:0] saturation_word;
    logic [31:0] saturation_out;
    logic [31:0] lowpower_word;
    logic [31:0] lowpower_out;

    always_ff @(posedge clk) begin
      if (saturation_enable & saturation_write & (saturation_addr == tracked)) begin
        saturation_word <= saturation_write_data[half*32 +: 32];
      end
      if (saturation_enable & !saturation_write) begin
        saturation_out <= (saturation_addr == tracked) ? saturation_word : other_data[half*32 +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (lowpower_enable[half] & lowpower_write & (lowpower_addr == tracked)) begin
        lowpower_word <= lowpower_write_data[half*32 +: 32];
      end
      if (lowpower_enable[half] & !lowpower_write) begin
        lowpower_out <= (lowpower_addr == tracked) ? lowpower_word : other_data[half*32 +: 32];
      end
    end

    assign saturation_read_data[half*32 +: 32] = saturation_out;
    assign lowpower_read_data[half*32 +: 32] = lowpower_out;
  end

  logic [63:0] saturation_tracked;
  logic [63:0] lowpower_tracked;

  assign saturation_tracked = {g_half[1].saturation_word, g_half[0].saturation_word};
  assign lowpower_tracked = {g_half[1].lowpower_word, g_half[0].lowpower_word};

  // test a word for a bin at 65535
  function automatic logic full_bin(logic [63:0] word);
    return (&word[15:0]) | (&word[31:16]) | (&word[47:32]) | (&word[63:48]);
  endfunction

  // assume reset from power-up to the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // hold the tracked address
  logic [7:0] tracked_last;

  always_ff @(posedge clk) begin
    tracked_last <= tracked;
  end

  always_comb begin
    if (started) begin
      assume (tracked == tracked_last);
    end
  end

  // Hold scan_en low. A high scan_en opens every valid-bit gate, which can
  // mark a word valid between a hit's read and its update.
`ifndef FREE_SCAN
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Release a frame only while the lane's port is closed after its last
  // readout, as the frame sequencer does after the frame's last result.
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_PASS = 3'd2;
  localparam logic [2:0] STATE_READOUT = 3'd3;

  logic lane_open;

  assign lane_open = (u_saturation.state == STATE_PASS) || (u_saturation.state == STATE_READOUT);

  always_comb begin
    if (lane_open) begin
      assume (!frame_release);
    end
  end

  // Constrain a read of another address by what is proved below for the
  // tracked one. The word equals the last write to it once that has landed,
  // and the word that a valid hit in stage 2 started from. A valid word
  // holds no bin at 65535 unless the flag is set.
  logic other_read;
  logic written_word;
  logic updated_word;

  assign other_read = saturation_enable & !saturation_write & (saturation_addr != tracked);
  assign written_word = u_saturation.write_forward & !u_saturation.write_pending & (u_saturation.write_addr == saturation_addr);
  assign updated_word = u_saturation.write_load & u_saturation.s2_valid_bit & (u_saturation.s2_addr == saturation_addr);

`ifndef FREE_READS
  always_comb begin
    if (other_read & written_word) begin
      assume (other_data == u_saturation.write_data);
    end else if (other_read & updated_word) begin
      assume (other_data == u_saturation.base_word);
    end else if (other_read & u_saturation.word_valid_bits[saturation_addr] & !u_saturation.bin_saturated) begin
      assume (!full_bin(other_data));
    end
  end
`endif

  // Compare the control registers of the two controllers. A register left
  // out of the list can only make the proof fail, never pass.
  logic control_equal;

  assign control_equal =
      (u_saturation.state == u_lowpower.state) &&
      (u_saturation.pass_index == u_lowpower.pass_index) &&
      (u_saturation.wait_armed == u_lowpower.wait_armed) &&
      (u_saturation.accept_all == u_lowpower.accept_all) &&
      (u_saturation.accept_hits == u_lowpower.accept_hits) &&
      (u_saturation.evt_ready == u_lowpower.evt_ready) &&
      (u_saturation.capture_valid == u_lowpower.capture_valid) &&
      (u_saturation.capture_data == u_lowpower.capture_data) &&
      (u_saturation.merge_data == u_lowpower.merge_data) &&
      (u_saturation.dropped_hit == u_lowpower.dropped_hit) &&
      (u_saturation.event_error == u_lowpower.event_error) &&
      (u_saturation.discarded_event == u_lowpower.discarded_event) &&
      (u_saturation.marker == u_lowpower.marker) &&
      (u_saturation.marker_final == u_lowpower.marker_final) &&
      (u_saturation.read_pointer == u_lowpower.read_pointer) &&
      (u_saturation.s1_read == u_lowpower.s1_read) &&
      (u_saturation.s1_hit == u_lowpower.s1_hit) &&
      (u_saturation.s2_read == u_lowpower.s2_read) &&
      (u_saturation.s2_hit == u_lowpower.s2_hit) &&
      (u_saturation.s1_addr == u_lowpower.s1_addr) &&
      (u_saturation.s1_bin == u_lowpower.s1_bin) &&
      (u_saturation.s2_addr == u_lowpower.s2_addr) &&
      (u_saturation.s2_bin == u_lowpower.s2_bin) &&
      (u_saturation.s2_valid_bit == u_lowpower.s2_valid_bit) &&
      (u_saturation.stream_addr == u_lowpower.stream_addr) &&
      (u_saturation.update_bin == u_lowpower.update_bin) &&
      (u_saturation.write_addr == u_lowpower.write_addr) &&
      (u_saturation.write_pending == u_lowpower.write_pending) &&
      (u_saturation.write_forward == u_lowpower.write_forward) &&
      (u_saturation.issue_blocked == u_lowpower.issue_blocked) &&
      (u_saturation.bin_saturated == u_lowpower.bin_saturated) &&
      (u_saturation.word_valid_bits == u_lowpower.word_valid_bits) &&
      (u_saturation.g_stream[0].valid_bit == u_lowpower.g_stream[0].valid_bit) &&
      (u_saturation.g_stream[1].valid_bit == u_lowpower.g_stream[1].valid_bit) &&
      (u_saturation.g_stream[2].valid_bit == u_lowpower.g_stream[2].valid_bit) &&
      (u_saturation.g_stream[3].valid_bit == u_lowpower.g_stream[3].valid_bit);

  // Start the control registers and the tracked words from the same
  // power-up values. Registers without a reset, such as stream_addr, drive
  // outputs.
  always_comb begin
    if (!started) begin
      assume (control_equal);
      assume (saturation_tracked == lowpower_tracked);
    end
  end

  // Relate the write registers. Release 1.2 holds release 1.1's word in the
  // halves it knows, and writes only halves it knows.
  logic [1:0] known;
  logic [1:0] written;

  assign known = u_lowpower.write_known;
  assign written = u_lowpower.write_half;

`ifndef PORTS_ONLY
  always_comb begin
    if (started) begin
      assert (control_equal);
      assert (saturation_tracked == lowpower_tracked);

      if (u_saturation.write_forward) begin
        assert ((written & ~known) == 2'b00);
        assert (u_saturation.word_valid_bits[u_saturation.write_addr]);
        for (int half = 0; half < 2; half++) begin
          if (known[half]) begin
            assert (u_lowpower.write_data[half*32 +: 32] == u_saturation.write_data[half*32 +: 32]);
          end
        end
      end

      // tracked word against the write register
      if (u_saturation.write_forward & !u_saturation.write_pending & (u_saturation.write_addr == tracked)) begin
        assert (saturation_tracked == u_saturation.write_data);
      end
      if (u_saturation.write_load & u_saturation.s2_valid_bit & (u_saturation.s2_addr == tracked)) begin
        assert (saturation_tracked == u_saturation.base_word);
      end
      if (u_saturation.write_pending & (u_saturation.write_addr == tracked)) begin
        for (int half = 0; half < 2; half++) begin
          if (!written[half]) begin
            assert (saturation_tracked[half*32 +: 32] == u_saturation.write_data[half*32 +: 32]);
          end
        end
      end

      // saturated bins are already flagged
      if (!u_saturation.bin_saturated) begin
        if (u_saturation.word_valid_bits[tracked] & !(u_saturation.write_pending & (u_saturation.write_addr == tracked))) begin
          assert (!full_bin(saturation_tracked));
        end
        if (u_saturation.write_forward & !u_saturation.write_pending) begin
          assert (!full_bin(u_saturation.write_data));
        end
        if (u_saturation.write_pending) begin
          for (int half = 0; half < 2; half++) begin
            if (!written[half]) begin
              assert (!((&u_saturation.write_data[half*32 +: 16]) | (&u_saturation.write_data[half*32 + 16 +: 16])));
            end
          end
        end
      end

      // Keep hits two cycles apart and off the write slot. The port offers
      // a hit every other cycle, so each stage of a hit meets a closed port
      // or an empty capture stage.
      assert (u_saturation.state <= 3'd4);
      assert (u_saturation.issue_blocked == u_saturation.write_pending);
      if (u_saturation.state != STATE_WAIT) begin
        assert (!u_saturation.accept_all);
        assert (!u_saturation.wait_armed);
      end
      if (u_saturation.accept_all) begin
        assert (!u_saturation.wait_armed);
      end
      if (u_saturation.accept_hits) begin
        assert (lane_open | u_saturation.take_frame_start);
        assert (u_saturation.state != STATE_READOUT);
      end
      if (u_saturation.capture_valid) begin
        assert (u_saturation.evt_ready == u_saturation.accept_all);
      end
      if (u_saturation.s1_hit) begin
        assert (u_saturation.s1_read);
        assert (!u_saturation.capture_valid);
      end
      if (u_saturation.s2_hit) begin
        assert (u_saturation.s2_read);
        assert (!u_saturation.evt_ready);
      end
      if (u_saturation.write_pending) begin
        assert (!u_saturation.capture_valid);
      end

      // Follow the readout pointer. Readout reads stay in order, and hits
      // left from the pass drain before the pointer moves past word 1.
      if (u_saturation.state != STATE_READOUT) begin
        assert (u_saturation.read_pointer == 9'd0);
      end
      assert (u_saturation.read_pointer <= 9'd256);
      if (u_saturation.s1_read & !u_saturation.s1_hit) begin
        assert (u_saturation.state == STATE_READOUT);
        assert ({1'b0, u_saturation.s1_addr} + 9'd1 == u_saturation.read_pointer);
      end
      if (u_saturation.s2_read & !u_saturation.s2_hit) begin
        assert (u_saturation.state == STATE_READOUT);
        assert ({1'b0, u_saturation.s2_addr} + 9'd1 + 9'(u_saturation.s1_read & !u_saturation.s1_hit) == u_saturation.read_pointer);
      end
      if (u_saturation.s1_hit | u_saturation.s2_hit) begin
        assert (u_saturation.read_pointer == 9'd0);
      end
      if (u_saturation.write_pending) begin
        assert (u_saturation.read_pointer <= 9'd1);
      end

      // no word is valid and no hit is in flight while the port is closed
      if (!lane_open) begin
        assert (u_saturation.word_valid_bits == 256'd0);
        assert (!u_saturation.write_forward);
        assert (!u_saturation.s1_hit);
        assert (!u_saturation.s2_hit);
        assert (!u_saturation.write_pending);
      end
    end
  end
`endif

  // Compare every output but the bank port. Readout words are compared
  // while word_valid is high.
  always_comb begin
    assert (saturation_evt_ready == lowpower_evt_ready);
    assert (saturation_pass_index == lowpower_pass_index);
    assert (saturation_marker == lowpower_marker);
    assert (saturation_marker_final == lowpower_marker_final);
    assert (saturation_readout_active == lowpower_readout_active);
    assert (saturation_readout_done == lowpower_readout_done);
    assert (saturation_dropped_hit == lowpower_dropped_hit);
    assert (saturation_event_error == lowpower_event_error);
    assert (saturation_discarded_event == lowpower_discarded_event);
    assert (saturation_bin_saturated == lowpower_bin_saturated);
    assert (saturation_pixel_start == lowpower_pixel_start);
    assert (saturation_word_valid == lowpower_word_valid);
    assert (saturation_word_addr == lowpower_word_addr);
`ifdef HIT_WORDS
    if (u_saturation.s2_read) begin
      assert (saturation_word_data == lowpower_word_data);
    end
`else
    if (saturation_word_valid) begin
      assert (saturation_word_data == lowpower_word_data);
    end
`endif
  end

endmodule
