module cdm_sram_1p #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,

  // functional port
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  din,
  input  logic [WIDTH-1:0]  bm,
  output logic [WIDTH-1:0]  dout,

  // test port
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [WIDTH-1:0]  bist_din,
  input  logic [WIDTH-1:0]  bist_bm
);

  // the datasheet asks for A_DLY tied high
  if (WORDS == 64 && WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
      .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
      .A_BIST_BM(bist_bm)
    );
  end else if (WORDS == 256 && WIDTH == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
      .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
      .A_BIST_BM(bist_bm)
    );
  end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
      .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
      .A_BIST_BM(bist_bm)
    );
  end else begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
      .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
      .A_BIST_BM(bist_bm)
    );
  end

endmodule
