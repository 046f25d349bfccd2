// Scan shift testbench

`timescale 1ns/1ps

module gzc_scan_tb;

  reg         core_clock = 1'b0;
  reg         ring_clock = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire [3:0]  evt_ready;
  wire [3:0]  dsc_valid;
  wire [31:0] dsc_data [0:3];
  wire        res_tvalid;
  wire [63:0] res_tdata;
  wire        res_tlast;
  wire        res_tuser;
  wire        ring_sdo;

  integer     cycles;
  integer     cycle;
  integer     trace;
  reg  [63:0] state;
  reg  [7:0]  sampled;
  reg  [1023:0] trace_name;

  // Shift both clocks at 20 MHz
  always #25.0 core_clock = ~core_clock;

  // Run ring_clk a quarter period behind clk, so that a chain that passes
  // from clk to ring_clk without a lockup latch loses a bit here.
  always @(core_clock)
    ring_clock <= #12.5 core_clock;

  chehalis_gzc dut (
    .clk(core_clock), .rst_n(1'b1),
    .evt0_valid(1'b0), .evt0_ready(evt_ready[0]), .evt0_data(24'd0),
    .evt1_valid(1'b0), .evt1_ready(evt_ready[1]), .evt1_data(24'd0),
    .evt2_valid(1'b0), .evt2_ready(evt_ready[2]), .evt2_data(24'd0),
    .evt3_valid(1'b0), .evt3_ready(evt_ready[3]), .evt3_data(24'd0),
    .dsc0_valid(dsc_valid[0]), .dsc0_ready(1'b1), .dsc0_data(dsc_data[0]),
    .dsc1_valid(dsc_valid[1]), .dsc1_ready(1'b1), .dsc1_data(dsc_data[1]),
    .dsc2_valid(dsc_valid[2]), .dsc2_ready(1'b1), .dsc2_data(dsc_data[2]),
    .dsc3_valid(dsc_valid[3]), .dsc3_ready(1'b1), .dsc3_data(dsc_data[3]),
    .res_tvalid(res_tvalid), .res_tready(1'b1), .res_tdata(res_tdata),
    .res_tlast(res_tlast), .res_tuser(res_tuser),
    .ring_clk(ring_clock), .ring_rst_n(1'b1), .ring_sdi(1'b0), .ring_sdo(ring_sdo),
    .ring_load(1'b0),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan: FAIL, +cycles and +trace are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%h", state))
      state = 64'h9e37_79b9_7f4a_7c15;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan: FAIL, cannot write the trace");
      $finish;
    end
    $display("scan: shifting %0d cycles", cycles);

    // Sample scan_out and drive new bits on each falling edge
    // A trace line holds the bits that the next rising edge takes in and the
    // outputs left by the edge before, so a chain of N flops returns the bits
    // of line k on line k + N.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      sampled = scan_out;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[7:0];
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, sampled);
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
      @(negedge core_clock);
    end
    $fclose(trace);
    $display("scan: done after %0d cycles", cycle);
    $finish;
  end

endmodule
