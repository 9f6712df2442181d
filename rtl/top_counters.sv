module top_counters
  import cdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  frame_start,
  input  logic [TOTAL_BINS-1:0] votes,
  input  logic [TOTAL_BINS-1:0] drops,
  input  logic                  detection_dropped,
  input  logic                  match_start,
  input  logic                  record_taken,

  output logic [31:0]           vote_count,
  output logic [31:0]           drop_count,
  output logic [31:0]           match_count
);

  // up to one vote a bin in each cycle
  localparam int SUM_W = $clog2(TOTAL_BINS + 1);

  logic [SUM_W-1:0] vote_sum;
  logic [SUM_W-1:0] drop_sum;
  logic [15:0]      vote_drops;
  logic [15:0]      detection_drops;
  logic [16:0]      vote_drops_next;

  always_comb begin
    vote_sum = '0;
    drop_sum = '0;

    for (int bin = 0; bin < TOTAL_BINS; bin++) begin
      vote_sum = vote_sum + SUM_W'(votes[bin]);
      drop_sum = drop_sum + SUM_W'(drops[bin]);
    end
  end

  assign vote_drops_next = {1'b0, vote_drops} + 17'(drop_sum);

  // frame counters, cleared at an accepted frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_count <= '0;
      vote_drops <= '0;
      detection_drops <= '0;
    end else if (frame_start) begin
      vote_count <= '0;
      vote_drops <= '0;
      detection_drops <= '0;
    end else begin
      vote_count <= vote_count + 32'(vote_sum);

      if (vote_drops_next[16]) begin
        vote_drops <= '1;
      end else begin
        vote_drops <= vote_drops_next[15:0];
      end

      if (detection_dropped & (detection_drops != 16'hFFFF)) begin
        detection_drops <= detection_drops + 16'd1;
      end
    end
  end

  assign drop_count = {detection_drops, vote_drops};

  // records taken since the last matcher start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_count <= '0;
    end else if (match_start) begin
      match_count <= '0;
    end else if (record_taken) begin
      match_count <= match_count + 32'd1;
    end
  end

endmodule
