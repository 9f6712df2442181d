// pin models of the partition's SRAMs for the bounded proof
// Contents start at any value, writes take the bit mask, and read data stays until the next read. The test
// clock pins are left out, since every wrapper ties them to the functional clock.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output reg [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output reg [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN,
  input B_BIST_WEN, input B_BIST_REN, input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM
);
  reg [31:0] words [0:511];
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  wire [31:0] a_word = words[a_addr];
  wire [31:0] b_word = words[b_addr];
  always @(posedge A_CLK) begin
    if (a_men && a_wen) words[a_addr] <= (a_word & ~a_bm) | (a_din & a_bm);
    if (a_men && a_wen && a_ren) A_DOUT <= (a_word & ~a_bm) | (a_din & a_bm);
    else if (a_men && a_ren) A_DOUT <= a_word;
  end
  always @(posedge B_CLK) begin
    if (b_men && b_wen) words[b_addr] <= (b_word & ~b_bm) | (b_din & b_bm);
    if (b_men && b_wen && b_ren) B_DOUT <= (b_word & ~b_bm) | (b_din & b_bm);
    else if (b_men && b_ren) B_DOUT <= b_word;
  end
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN, input A_DLY,
  output reg [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM
);
  reg [47:0] words [0:255];
  wire men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [47:0] word = words[addr];
  always @(posedge A_CLK) begin
    if (men && wen) words[addr] <= (word & ~bm) | (din & bm);
    if (men && wen && ren) A_DOUT <= (word & ~bm) | (din & bm);
    else if (men && ren) A_DOUT <= word;
  end
endmodule

// clock gate cell, enable latched while the clock is low
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
