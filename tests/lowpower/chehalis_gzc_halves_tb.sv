// Half-word hazard testbench

`timescale 1ns/1ps

module chehalis_gzc_halves_tb;

  import gzc_pkg::*;

  localparam int C = CANDIDATES_DEFAULT;
  localparam int LANES = 4;
  localparam int PIXELS = 32;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int MAX_ITEMS = 4096;
  localparam int MAX_DESCRIPTORS = 4096;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_SYNCS = 16;
  localparam int PRINTED_ERRORS = 30;
  localparam int RESET_CYCLES = 5;
  localparam int QUIET_CYCLES = 400;

  localparam logic [3:0] OP_EVENT = 4'd0;
  localparam logic [3:0] OP_CLOSE = 4'd1;
  localparam logic [3:0] OP_WAIT_DESCRIPTORS = 4'd2;
  localparam logic [3:0] OP_SYNC = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_REPEAT = 4'd5;

  // ports
  logic        clk;
  logic        rst_n;
  logic [3:0]  evt_valid;
  wire  [3:0]  evt_ready;
  logic [23:0] evt_data [LANES];
  wire  [3:0]  dsc_valid;
  logic [3:0]  dsc_ready;
  wire  [31:0] dsc_data [LANES];
  wire         res_tvalid;
  logic        res_tready;
  wire  [63:0] res_tdata;
  wire         res_tlast;
  wire         res_tuser;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sdi;
  wire         ring_sdo;
  logic        ring_load;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  chehalis_gzc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt0_valid (evt_valid[0]),
    .evt0_ready (evt_ready[0]),
    .evt0_data  (evt_data[0]),
    .evt1_valid (evt_valid[1]),
    .evt1_ready (evt_ready[1]),
    .evt1_data  (evt_data[1]),
    .evt2_valid (evt_valid[2]),
    .evt2_ready (evt_ready[2]),
    .evt2_data  (evt_data[2]),
    .evt3_valid (evt_valid[3]),
    .evt3_ready (evt_ready[3]),
    .evt3_data  (evt_data[3]),
    .dsc0_valid (dsc_valid[0]),
    .dsc0_ready (dsc_ready[0]),
    .dsc0_data  (dsc_data[0]),
    .dsc1_valid (dsc_valid[1]),
    .dsc1_ready (dsc_ready[1]),
    .dsc1_data  (dsc_data[1]),
    .dsc2_valid (dsc_valid[2]),
    .dsc2_ready (dsc_ready[2]),
    .dsc2_data  (dsc_data[2]),
    .dsc3_valid (dsc_valid[3]),
    .dsc3_ready (dsc_ready[3]),
    .dsc3_data  (dsc_data[3]),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .ring_load  (ring_load),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test_name;
  string case_dir;
  real period_ns;
  int error_count;
  bit bench_on;
  longint cycle;

  // vectors
  logic [31:0] counts [0:11];
  logic [63:0] config_file [0:0];
  logic [27:0] item_file [0:MAX_ITEMS-1];
  logic [27:0] lane_items [LANES][0:MAX_ITEMS-1];
  logic [31:0] descriptor_file [0:MAX_DESCRIPTORS-1];
  logic [31:0] dsc_vectors [LANES][0:MAX_DESCRIPTORS-1];
  logic [63:0] res_vectors [0:MAX_RESULTS-1];
  logic [79:0] sync_vectors [0:MAX_SYNCS-1];
  logic [63:0] run_config;

  // lane drivers
  int position [LANES];
  int repeat_left [LANES];
  bit at_barrier [LANES];
  int barriers_passed [LANES];
  int barriers_released;
  int syncs_done;
  longint last_transfer [LANES];
  int close_hits [LANES];

  // outputs seen
  int dsc_received [LANES];
  int results_received;
  int frames_done;
  int beats_in_frame;
  int lane_beats [LANES];
  bit pixel_seen [128];

  // previous edge's port values
  bit prev_rst_n;
  bit [3:0] prev_evt_valid;
  bit [3:0] prev_evt_ready;
  bit [3:0] prev_dsc_valid;
  bit [3:0] prev_dsc_ready;
  logic [31:0] prev_dsc_data [LANES];
  bit prev_res_tvalid;
  bit prev_res_tready;
  logic [63:0] prev_res_tdata;
  bit prev_res_tlast;
  bit prev_res_tuser;

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
      $display("ERROR %0t cycle %0d [%s] %s", $realtime, cycle, test_name, message);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  //--------------------------------------------------------------------------
  // output checks

  function automatic string result_fields(logic [63:0] data);
    return $sformatf("pixel %0d valid %0d range %0d intensity %0d ambient %0d", data[63:57], data[56],
                     data[55:32], data[31:16], data[15:0]);
  endfunction

  function automatic void check_descriptor(int lane, logic [31:0] data);
    int index;
    index = dsc_received[lane];
    dsc_received[lane]++;
    if (index >= int'(counts[5+lane])) begin
      fail($sformatf("lane %0d sent descriptor %h past the %0d expected", lane, data, counts[5+lane]));
      return;
    end
    if (data !== dsc_vectors[lane][index])
      fail($sformatf("lane %0d descriptor %0d (pixel %0d candidate %0d of its turnaround): expected %h, got %h",
                     lane, index, (index % (PIXELS * C)) / C, index % C, dsc_vectors[lane][index], data));
  endfunction

  function automatic void check_result(logic [63:0] data, bit first, bit last);
    int pixel;
    int lane;
    int index;
    pixel = int'(data[63:57]);
    lane = pixel / PIXELS;
    index = 128 * frames_done + pixel;
    results_received++;
    if (first != (beats_in_frame == 0))
      fail($sformatf("res_tuser %0d on beat %0d of a frame", first, beats_in_frame));
    if (last != (beats_in_frame == 127))
      fail($sformatf("res_tlast %0d on beat %0d of a frame", last, beats_in_frame));
    if (index >= int'(counts[9]))
      fail($sformatf("result %h past the %0d expected", data, counts[9]));
    else if (pixel_seen[pixel])
      fail($sformatf("second result for pixel %0d in frame %0d", pixel, frames_done + 1));
    else if (data !== res_vectors[index])
      fail($sformatf("frame %0d result: expected %s, got %s", frames_done + 1, result_fields(res_vectors[index]),
                     result_fields(data)));
    if (pixel % PIXELS != lane_beats[lane])
      fail($sformatf("lane %0d sent pixel %0d, its pixel %0d was next", lane, pixel % PIXELS, lane_beats[lane]));
    lane_beats[lane]++;
    pixel_seen[pixel] = 1'b1;
    beats_in_frame++;
    if (beats_in_frame == 128) begin
      frames_done++;
      beats_in_frame = 0;
      clear_frame();
      $display("%0t: frame %0d, 128 results checked", $realtime, frames_done);
    end
  endfunction

  function automatic void clear_frame();
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) lane_beats[n] = 0;
    /* verilator unroll_disable */ for (int p = 0; p < 128; p++) pixel_seen[p] = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // event drivers

  // Count a transferred event and check the spacing of a close one
  function automatic void lane_transfer(int lane);
    logic [27:0] item;
    item = lane_items[lane][position[lane]];
    if (!prev_rst_n) fail($sformatf("lane %0d accepted an event in reset", lane));
    if (item[27:24] == OP_CLOSE) begin
      close_hits[lane]++;
      if (cycle - last_transfer[lane] != 2)
        fail($sformatf("stimulus: lane %0d hit %h taken %0d cycles after the one before, not 2", lane, item[23:0],
                       cycle - last_transfer[lane]));
    end
    last_transfer[lane] = cycle;
    if (repeat_left[lane] > 1) begin
      repeat_left[lane]--;
    end else begin
      repeat_left[lane] = 0;
      position[lane]++;
    end
    evt_valid[lane] = 1'b0;
  endfunction

  // Offer a lane's next event, or stop at a wait or a barrier
  function automatic void drive_lane(int lane);
    logic [27:0] item;
    if (evt_valid[lane]) return;
    while (position[lane] < int'(counts[1+lane])) begin
      item = lane_items[lane][position[lane]];
      case (item[27:24])
        OP_EVENT, OP_CLOSE: begin
          evt_valid[lane] = 1'b1;
          evt_data[lane] = item[23:0];
          return;
        end
        OP_WAIT_DESCRIPTORS: begin
          if (dsc_received[lane] < int'(item[23:0])) return;
          position[lane]++;
        end
        OP_REPEAT: begin
          repeat_left[lane] = int'(item[23:0]);
          position[lane]++;
        end
        OP_SYNC, OP_RESET: begin
          if (barriers_released <= barriers_passed[lane]) begin
            at_barrier[lane] = 1'b1;
            return;
          end
          at_barrier[lane] = 1'b0;
          barriers_passed[lane]++;
          position[lane]++;
        end
        default: begin
          fail($sformatf("lane %0d item %0d has unknown operation %h", lane, position[lane], item));
          position[lane]++;
        end
      endcase
    end
  endfunction

  function automatic void cycle_step();
    cycle++;

    // check the edge just passed
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) begin
      if (prev_evt_valid[n] && prev_evt_ready[n]) lane_transfer(n);
      if (prev_dsc_valid[n] && prev_dsc_ready[n]) begin
        if (!prev_rst_n) fail($sformatf("lane %0d sent a descriptor in reset", n));
        check_descriptor(n, prev_dsc_data[n]);
      end
    end
    if (prev_res_tvalid && prev_res_tready) begin
      if (!prev_rst_n) fail("result transferred in reset");
      check_result(prev_res_tdata, prev_res_tuser, prev_res_tlast);
    end
    if (!rst_n && (evt_ready !== 4'b0 || dsc_valid !== 4'b0 || res_tvalid !== 1'b0))
      fail($sformatf("port open in reset: evt_ready %b dsc_valid %b res_tvalid %b", evt_ready, dsc_valid,
                     res_tvalid));

    // drive the next cycle
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) drive_lane(n);

    // keep this edge's values
    prev_rst_n = rst_n;
    prev_evt_valid = evt_valid;
    prev_evt_ready = evt_ready;
    prev_dsc_valid = dsc_valid;
    prev_dsc_ready = dsc_ready;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) prev_dsc_data[n] = dsc_data[n];
    prev_res_tvalid = res_tvalid;
    prev_res_tready = res_tready;
    prev_res_tdata = res_tdata;
    prev_res_tlast = res_tlast;
    prev_res_tuser = res_tuser;
  endfunction

  always @(negedge clk)
    if (bench_on) cycle_step();

  //--------------------------------------------------------------------------
  // ring access

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Drive one ring edge and sample the bit before it
  task automatic ring_step(input bit data, input bit load, output bit sampled);
    @(negedge ring_clk);
    sampled = ring_sdo;
    ring_sdi = data;
    ring_load = load;
  endtask

  task automatic ring_write(input logic [63:0] word);
    bit unused;
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) ring_step(word[i], 1'b0, unused);
    ring_step(1'b0, 1'b1, unused);
    ring_step(1'b0, 1'b0, unused);
  endtask

  // Load the run's configuration again and shift out the status snapshot
  task automatic ring_read_status(output logic [63:0] status);
    bit unused;
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) ring_step(run_config[i], 1'b0, unused);
    ring_step(1'b0, 1'b1, unused);
    /* verilator unroll_disable */ for (int i = 0; i < 64; i++) ring_step(1'b0, 1'b0, status[i]);
  endtask

  function automatic string status_fields(logic [63:0] status);
    return $sformatf("frames %0d dropped %0d errors %0d discarded %0d clamped %0d running %0d wanted %0d saturated %b",
                     status[STAT_FRAMES_LSB +: 16], status[STAT_DROPPED_LSB +: 16], status[STAT_ERRORS_LSB +: 8],
                     status[STAT_DISCARDED_LSB +: 8], status[STAT_CLAMPED], status[STAT_RUNNING],
                     status[STAT_WANTED], status[STAT_SATURATED_LSB +: 4]);
  endfunction

  //--------------------------------------------------------------------------
  // barriers

  function automatic bit lanes_finished();
    bit finished;
    finished = 1'b1;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++)
      finished &= position[n] >= int'(counts[1+n]) && !evt_valid[n];
    return finished;
  endfunction

  function automatic bit lanes_at_barrier();
    bit waiting;
    waiting = 1'b1;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) waiting &= at_barrier[n];
    return waiting;
  endfunction

  function automatic bit lanes_past_barrier();
    bit past;
    past = 1'b1;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) past &= barriers_passed[n] == barriers_released;
    return past;
  endfunction

  function automatic bit descriptors_done();
    bit done;
    done = 1'b1;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) done &= dsc_received[n] >= int'(counts[5+n]);
    return done;
  endfunction

  // Compare the status with the model once the frame's results are in
  task automatic run_sync(input int index);
    logic [63:0] status;
    logic [63:0] expected;
    int results;
    results = int'(sync_vectors[index][79:64]);
    expected = sync_vectors[index][63:0];
    while (results_received < results) cycles(1);

    // wait out the ring's refresh of its status copy
    cycles(int'(2000.0 / period_ns));
    ring_read_status(status);
    syncs_done++;
    $display("%0t: sync %0d status: %s", $realtime, index, status_fields(status));
    if (status !== expected)
      fail($sformatf("sync %0d status: expected %s (%h), got %s (%h)", index, status_fields(expected), expected,
                     status_fields(status), status));
  endtask

  // Reset the core while the lanes' last hits are still in the read-modify-write pipeline
  task automatic run_reset();
    cycles(1);
    $display("%0t: core reset in a pass, %0d %0d %0d %0d cycles after each lane's last hit", $realtime,
             cycle - last_transfer[0], cycle - last_transfer[1], cycle - last_transfer[2], cycle - last_transfer[3]);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    if (beats_in_frame != 0) fail($sformatf("stimulus: core reset after %0d beats of a frame", beats_in_frame));
    beats_in_frame = 0;
    clear_frame();
  endtask

  //--------------------------------------------------------------------------
  // vectors

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(output bit loaded);
    string path;
    loaded = 1'b0;
    case_dir = $sformatf("tests/lowpower/vectors/c%0d/%s", C, test_name);
    path = {case_dir, "/counts.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing vectors %s", path));
      return;
    end
    /* verilator unroll_disable */ for (int i = 0; i <= 11; i++) counts[i] = '0;
    $readmemh(path, counts);
    if (counts[0] == 0 || counts[0] > MAX_SYNCS || counts[9] > MAX_RESULTS || counts[10] == 0) begin
      fail($sformatf("vectors %s out of the bench's range", case_dir));
      return;
    end
    $readmemh({case_dir, "/config.hex"}, config_file);
    run_config = config_file[0];
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) begin
      if (counts[1+n] == 0 || counts[1+n] > MAX_ITEMS || counts[5+n] > MAX_DESCRIPTORS) begin
        fail($sformatf("vectors %s lane %0d out of the bench's range", case_dir, n));
        return;
      end
      $readmemh($sformatf("%s/lane%0d.hex", case_dir, n), item_file, 0, counts[1+n] - 1);
      /* verilator unroll_disable */ for (int i = 0; i < int'(counts[1+n]); i++) lane_items[n][i] = item_file[i];
      $readmemh($sformatf("%s/dsc%0d.hex", case_dir, n), descriptor_file, 0, counts[5+n] - 1);
      /* verilator unroll_disable */ for (int i = 0; i < int'(counts[5+n]); i++)
        dsc_vectors[n][i] = descriptor_file[i];
    end
    $readmemh({case_dir, "/res.hex"}, res_vectors, 0, counts[9] - 1);
    $readmemh({case_dir, "/sync.hex"}, sync_vectors, 0, counts[0] - 1);
    $display("%0t: vectors %s: items %0d %0d %0d %0d, %0d results, %0d syncs, configuration %h", $realtime,
             case_dir, counts[1], counts[2], counts[3], counts[4], counts[9], counts[0], run_config);
    loaded = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // run control

  task automatic finish_run();
    $display("%0t: %0d frames, %0d results, descriptors %0d %0d %0d %0d, close hits %0d %0d %0d %0d, %0d errors",
             $realtime, frames_done, results_received, dsc_received[0], dsc_received[1], dsc_received[2],
             dsc_received[3], close_hits[0], close_hits[1], close_hits[2], close_hits[3], error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Play the run's vectors and check every output
  task automatic run_vectors();
    // watch for a hang
    fork
      begin
        #(real'(counts[10]) * 1000.0);
        fail($sformatf("watchdog: run exceeded %0d us", counts[10]));
        finish_run();
      end
    join_none

    // release the resets, the ring's three edges ahead of its first shift
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    bench_on = 1'b1;
    cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    cycles(2);
    rst_n = 1'b1;
    cycles(10);
    ring_write(run_config);

    // serve the barriers until every lane has sent its last event
    while (!lanes_finished()) begin
      if (!lanes_at_barrier()) begin
        cycles(1);
        continue;
      end
      if (lane_items[0][position[0]][27:24] == OP_SYNC) begin
        run_sync(int'(lane_items[0][position[0]][23:0]));
      end else begin
        run_reset();
      end
      /* verilator unroll_disable */ for (int n = 1; n < LANES; n++)
        if (lane_items[n][position[n]] !== lane_items[0][position[0]])
          fail($sformatf("stimulus: lane %0d waits at %h, lane 0 at %h", n, lane_items[n][position[n]],
                         lane_items[0][position[0]]));
      barriers_released++;
      while (!lanes_past_barrier()) cycles(1);
    end

    // wait for every expected output, then look for extra ones
    while (!descriptors_done() || results_received < int'(counts[9])) cycles(1);
    cycles(QUIET_CYCLES);
    if (syncs_done != int'(counts[0]))
      fail($sformatf("%0d status checks made, the vectors have %0d", syncs_done, counts[0]));
    finish_run();
  endtask

  initial begin
    bit loaded;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.352;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fresh_pairs";

    // hold both resets and clear the bench
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sdi = 1'b0;
    ring_load = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    evt_valid = '0;
    dsc_ready = '1;
    res_tready = 1'b1;
    error_count = 0;
    bench_on = 1'b0;
    cycle = 0;
    barriers_released = 0;
    syncs_done = 0;
    results_received = 0;
    frames_done = 0;
    beats_in_frame = 0;
    /* verilator unroll_disable */ for (int n = 0; n < LANES; n++) begin
      evt_data[n] = '0;
      position[n] = 0;
      repeat_left[n] = 0;
      at_barrier[n] = 1'b0;
      barriers_passed[n] = 0;
      last_transfer[n] = 0;
      close_hits[n] = 0;
      dsc_received[n] = 0;
      prev_dsc_data[n] = '0;
    end
    clear_frame();
    prev_rst_n = 1'b0;
    prev_evt_valid = '0;
    prev_evt_ready = '0;
    prev_dsc_valid = '0;
    prev_dsc_ready = '0;
    prev_res_tvalid = 1'b0;
    prev_res_tready = 1'b0;
    prev_res_tdata = '0;
    prev_res_tlast = 1'b0;
    prev_res_tuser = 1'b0;
    $display("%0t: run %s, %0d candidates, clk period %0.3f ns", $realtime, test_name, C, period_ns);
    load_vectors(loaded);
    if (!loaded) finish_run();
    else run_vectors();
  end

endmodule
