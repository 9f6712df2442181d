module receive_merger_region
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

  // frame control
  input  logic                            frame_start,
  input  logic                            row_begin,
  input  logic [6:0]                      row,
  input  logic                            last_row,

  output logic                            ret_valid_q,
  output logic [NUM_PARTS*RET_DATA_W-1:0] ret_data_q,
  output logic                            last_beat,
  output logic [TOTAL_BINS-1:0]           votes,
  output logic [TOTAL_BINS-1:0]           drops,
  output logic                            parts_busy,
  output logic                            tbl_ack_q,
  output logic [31:0]                     tbl_rdata_q,
  output logic [NUM_PARTS-1:0]            bist_done_q,
  output logic [NUM_PARTS*PART_SRAMS-1:0] bist_fail_q,
  output logic                            det_valid,
  output logic [31:0]                     det_data,
  output logic                            merger_busy
);

  // the registered pair reaches the merger alone, so it is no output here
  logic [PAIR_W-1:0] ret_pair_q;

  top_partition_receive u_partition_receive (
    .clk(clk),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_pair(ret_pair),
    .ret_data(ret_data),
    .sts_vote(sts_vote),
    .sts_drop(sts_drop),
    .sts_busy(sts_busy),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .tbl_select(tbl_select),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ret_valid_q(ret_valid_q),
    .ret_pair_q(ret_pair_q),
    .ret_data_q(ret_data_q),
    .last_beat(last_beat),
    .votes(votes),
    .drops(drops),
    .parts_busy(parts_busy),
    .tbl_ack_q(tbl_ack_q),
    .tbl_rdata_q(tbl_rdata_q),
    .bist_done_q(bist_done_q),
    .bist_fail_q(bist_fail_q)
  );

  cdm_merger u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .row_begin(row_begin),
    .row(row),
    .last_row(last_row),
    .ret_valid(ret_valid_q),
    .ret_pair(ret_pair_q),
    .ret_data(ret_data_q),
    .det_valid(det_valid),
    .det_data(det_data),
    .busy(merger_busy)
  );

endmodule
