// Histogram bank as first planned, with the withdrawn 256x64 shape
module gzc_hist_bank_old (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK (clk),
    .A_MEN (enable),
    .A_WEN (write),
    .A_REN (!write),
    .A_ADDR(addr),
    .A_DIN (write_data),
    .A_DOUT(read_data)
  );
endmodule
