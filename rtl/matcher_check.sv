module matcher_check (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  // candidate from the probes
  input  logic                            candidate_valid,
  input  logic [cdm_pkg::CANDIDATE_W-1:0] candidate,
  output logic                            candidate_pop,

  // crater table
  output logic                            crater_rd,
  output logic [8:0]                      crater_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     crater_data,
  // verilator lint_on UNUSEDSIGNAL

  // records toward the east FIFO
  output logic                            rec_valid,
  output logic [31:0]                     rec_data,
  input  logic                            credit_return,

  output logic                            idle
);

  localparam int CREDIT_W = $clog2(cdm_pkg::MATCH_FIFO_DEPTH + 1);
  localparam int BIN_W = cdm_pkg::BIN_W;

  // candidate fields above the bins of i, n1 and n2
  localparam int FOUND = 3 * BIN_W;
  localparam int LAST = FOUND + 1;
  localparam int SWAP = FOUND + 2;
  localparam int DISTANCE = FOUND + 3;
  localparam int SLOT_ERRORS = FOUND + 13;
  localparam int CRATER_C = FOUND + 28;
  localparam int CRATER_B = FOUND + 37;
  localparam int CRATER_A = FOUND + 46;
  localparam int INDEX = FOUND + 55;

  typedef enum logic [1:0] {
    READ_A,
    READ_B,
    READ_C
  } phase_t;

  typedef struct packed {
    logic             valid;
    logic             first;
    logic             final_read;
    logic             last;
    logic [BIN_W-1:0] bin;
    logic [BIN_W-1:0] swapped_bin;
  } tag_t;

  phase_t                             phase;
  logic [cdm_pkg::CANDIDATE_W-1:LAST] held;
  logic [2*BIN_W-1:0]                 held_bins;
  logic [31:0]                        record;
  logic [9:0]                         record_distance;
  logic                               record_swap;
  logic [CREDIT_W-1:0]                credits;
  logic [1:0]                         reserved;
  tag_t                               read_tag;
  tag_t                               data_tag;
  tag_t                               check_tag;
  logic                               entry_valid;
  logic [BIN_W-1:0]                   entry_class;
  logic                               passed;
  logic                               passed_swapped;
  logic                               nearest_valid;
  logic [9:0]                         nearest_distance;

  // the last entry of a crater reserves a credit before its reads, and a record never waits
  assign candidate_pop = phase == READ_A && candidate_valid
                         && (!candidate[LAST] || credits > CREDIT_W'(reserved));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= READ_A;
      held <= '0;
      held_bins <= '0;
      record <= '0;
      record_distance <= '0;
      record_swap <= 1'b0;
      crater_rd <= 1'b0;
      crater_addr <= '0;
      read_tag <= '0;
    end else if (clear) begin
      phase <= READ_A;
      crater_rd <= 1'b0;
      read_tag <= '0;
    end else begin
      case (phase)
        READ_A: begin
          // an end mark reads nothing, and its tag is both first and final
          crater_rd <= candidate_pop && candidate[FOUND];
          read_tag <= {candidate_pop, 1'b1, !candidate[FOUND], candidate[LAST], candidate[FOUND-1 -: BIN_W],
                       candidate[FOUND-1 -: BIN_W]};
          if (candidate_pop && candidate[FOUND]) begin
            held <= candidate[cdm_pkg::CANDIDATE_W-1:LAST];
            held_bins <= candidate[2*BIN_W-1:0];
            crater_addr <= candidate[CRATER_A +: 9];
            phase <= READ_B;
          end
        end
        READ_B: begin
          crater_rd <= 1'b1;
          crater_addr <= held[CRATER_B +: 9];
          read_tag <= {1'b1, 1'b0, 1'b0, 1'b0, held_bins[BIN_W +: BIN_W], held_bins[0 +: BIN_W]};
          phase <= READ_C;
        end
        default: begin
          crater_rd <= 1'b1;
          crater_addr <= held[CRATER_C +: 9];
          read_tag <= {1'b1, 1'b0, 1'b1, held[LAST], held_bins[0 +: BIN_W], held_bins[BIN_W +: BIN_W]};
          record <= {held[INDEX +: 8], held[CRATER_A +: 9], held[SLOT_ERRORS +: 15]};
          record_distance <= held[DISTANCE +: 10];
          record_swap <= held[SWAP];
          phase <= READ_A;
        end
      endcase
    end
  end

  // register the crater entry before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_tag <= '0;
      check_tag <= '0;
    end else begin
      data_tag <= read_tag;
      data_tag.valid <= read_tag.valid && !clear;
      check_tag <= data_tag;
      check_tag.valid <= data_tag.valid && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_class <= '0;
    end else begin
      entry_valid <= crater_data[31];
      entry_class <= crater_data[BIN_W-1:0];
    end
  end

  // valid entry with a radius class within one of the bin, in order and with B and C swapped
  logic [BIN_W:0] class_difference;
  logic           class_match;
  logic [BIN_W:0] swapped_difference;
  logic           swapped_match;
  logic           resolve;
  logic           nearer;
  logic           accept;
  logic           send;

  assign class_difference = {1'b0, entry_class} - {1'b0, check_tag.bin};
  assign class_match = entry_valid
                       && (class_difference == '0 || class_difference == (BIN_W + 1)'(1)
                           || class_difference == '1);
  assign swapped_difference = {1'b0, entry_class} - {1'b0, check_tag.swapped_bin};
  assign swapped_match = entry_valid
                         && (swapped_difference == '0 || swapped_difference == (BIN_W + 1)'(1)
                             || swapped_difference == '1);
  assign resolve = check_tag.valid && check_tag.final_read;

  // the nearest passing candidate of a crater is kept in rec_data, the first found on a tie
  assign nearer = !nearest_valid || record_distance < nearest_distance;
  assign accept = resolve && !check_tag.first && nearer
                  && ((passed && class_match) || (record_swap && passed_swapped && swapped_match));
  assign send = resolve && check_tag.last && (nearest_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 1'b0;
      passed_swapped <= 1'b0;
      nearest_valid <= 1'b0;
      nearest_distance <= '0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      reserved <= '0;
    end else if (clear) begin
      passed <= 1'b0;
      passed_swapped <= 1'b0;
      nearest_valid <= 1'b0;
      rec_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (check_tag.valid) begin
        passed <= (check_tag.first || passed) && class_match;
        passed_swapped <= (check_tag.first || passed_swapped) && swapped_match;
      end
      if (resolve && check_tag.last) begin
        nearest_valid <= 1'b0;
      end else if (accept) begin
        nearest_valid <= 1'b1;
      end
      if (accept) begin
        nearest_distance <= record_distance;
      end
      rec_valid <= send;
      if (accept) begin
        rec_data <= record;
      end
      reserved <= reserved + 2'(candidate_pop && candidate[LAST]) - 2'(resolve && check_tag.last);
    end
  end

  // credits survive an abort, because records already sent still return theirs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(cdm_pkg::MATCH_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send && !clear) + CREDIT_W'(credit_return);
    end
  end

  assign idle = phase == READ_A && !read_tag.valid && !data_tag.valid && !check_tag.valid
                && !rec_valid;

endmodule
