module top_partition_receive
  import cdm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // partition outputs
  input  logic                            ret_valid,
  input  logic [PAIR_W-1:0]               ret_pair,
  input  logic [NUM_PARTS*RET_DATA_W-1:0] ret_data,
  input  logic [TOTAL_BINS-1:0]           sts_vote,
  input  logic [TOTAL_BINS-1:0]           sts_drop,
  input  logic [NUM_PARTS-1:0]            sts_busy,
  input  logic [NUM_PARTS-1:0]            tbl_ack,
  input  logic [NUM_PARTS*32-1:0]         tbl_rdata,
  input  logic [1:0]                      tbl_select,
  input  logic [NUM_PARTS-1:0]            bist_done,
  input  logic [NUM_PARTS*PART_SRAMS-1:0] bist_fail,

  // registered at the west end of the buses
  output logic                            ret_valid_q,
  output logic [PAIR_W-1:0]               ret_pair_q,
  output logic [NUM_PARTS*RET_DATA_W-1:0] ret_data_q,
  output logic                            last_beat,
  output logic [TOTAL_BINS-1:0]           votes,
  output logic [TOTAL_BINS-1:0]           drops,
  output logic                            parts_busy,
  output logic                            tbl_ack_q,
  output logic [31:0]                     tbl_rdata_q,
  output logic [NUM_PARTS-1:0]            bist_done_q,
  output logic [NUM_PARTS*PART_SRAMS-1:0] bist_fail_q
);

  logic [NUM_PARTS-1:0] busy_q;
  logic [NUM_PARTS-1:0] ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      ret_pair_q <= '0;
      votes <= '0;
      drops <= '0;
      busy_q <= '0;
      ack_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
      ret_pair_q <= ret_pair;
      votes <= sts_vote;
      drops <= sts_drop;
      busy_q <= sts_busy;
      ack_q <= tbl_ack;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // the partition being accessed keeps its read data until the next access
  always_ff @(posedge clk) begin
    ret_data_q <= ret_data;
    tbl_rdata_q <= tbl_rdata[tbl_select*32 +: 32];
  end

  assign last_beat = ret_valid_q & (ret_pair_q == PAIR_W'(COLS / 2 - 1));
  assign parts_busy = |busy_q;
  assign tbl_ack_q = |ack_q;

endmodule
