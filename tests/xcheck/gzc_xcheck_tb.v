// Four-state reset check

`timescale 1ns/1ps

module gzc_xcheck_tb;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ring_sdi = 1'b0;
  reg         ring_load = 1'b0;
  reg  [3:0]  evt_valid = 4'd0;
  reg  [3:0]  dsc_ready = 4'hf;
  reg         res_tready = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [3:0]  evt_ready;
  wire [3:0]  dsc_valid;
  wire [31:0] dsc_data [0:3];
  wire        res_tvalid;
  wire [63:0] res_tdata;
  wire        res_tlast;
  wire        res_tuser;
  wire        ring_sdo;
  wire [7:0]  scan_out;

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer descriptors = 0;
  integer bit_index;
  reg     checking = 1'b0;

  // enabled configuration: one zoom pass, coarse start 1200, step 3
  localparam [63:0] CONFIG = 64'h0000_0000_224c_2583;

  always #3.676 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;

  chehalis_gzc dut (
    .clk(clk), .rst_n(rst_n),
    .evt0_valid(evt_valid[0]), .evt0_ready(evt_ready[0]), .evt0_data(24'd0),
    .evt1_valid(evt_valid[1]), .evt1_ready(evt_ready[1]), .evt1_data(24'd0),
    .evt2_valid(evt_valid[2]), .evt2_ready(evt_ready[2]), .evt2_data(24'd0),
    .evt3_valid(evt_valid[3]), .evt3_ready(evt_ready[3]), .evt3_data(24'd0),
    .dsc0_valid(dsc_valid[0]), .dsc0_ready(dsc_ready[0]), .dsc0_data(dsc_data[0]),
    .dsc1_valid(dsc_valid[1]), .dsc1_ready(dsc_ready[1]), .dsc1_data(dsc_data[1]),
    .dsc2_valid(dsc_valid[2]), .dsc2_ready(dsc_ready[2]), .dsc2_data(dsc_data[2]),
    .dsc3_valid(dsc_valid[3]), .dsc3_ready(dsc_ready[3]), .dsc3_data(dsc_data[3]),
    .res_tvalid(res_tvalid), .res_tready(res_tready), .res_tdata(res_tdata),
    .res_tlast(res_tlast), .res_tuser(res_tuser),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_sdi(ring_sdi), .ring_sdo(ring_sdo),
    .ring_load(ring_load),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  // check every control output on each core edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked = checked + 1;
      if ((dsc_valid & dsc_ready) === 4'hf)
        descriptors = descriptors + 4;
      if (^{evt_ready, dsc_valid, res_tvalid, res_tlast, res_tuser, ring_sdo, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("xcheck: cycle %0d unknown control output: evt_ready %b dsc_valid %b res_tvalid %b res_tlast %b res_tuser %b ring_sdo %b scan_out %b",
                   cycle, evt_ready, dsc_valid, res_tvalid, res_tlast, res_tuser, ring_sdo, scan_out);
      end
    end
  end

  initial begin
    // hold both resets for a few cycles, unless asked to skip them
    if ($test$plusargs("skip_reset")) begin
      $display("xcheck: resets left unknown, the check must fail");
      rst_n = 1'bx;
      ring_rst_n = 1'bx;
    end
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    $display("xcheck: checking control outputs from cycle %0d, resets asserted", cycle);
    repeat (2) @(posedge ring_clk);
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    $display("xcheck: resets released at cycle %0d", cycle);

    // shift an enabled configuration in and load it
    repeat (4) @(negedge ring_clk);
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      ring_sdi = CONFIG[bit_index];
      @(negedge ring_clk);
    end
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    $display("xcheck: configuration loaded at cycle %0d", cycle);

    // let the block start and send its coarse gates
    repeat (2000) @(posedge clk);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output, %0d descriptors sent",
             checked, errors, descriptors);
    if (errors == 0 && checked > 0 && descriptors >= 4 * 64)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL");
    $finish;
  end

endmodule
