module matcher_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // candidate from the probes
  input  logic        candidate_valid,
  input  logic [58:0] candidate,
  output logic        candidate_pop,

  // crater table
  output logic        crater_rd,
  output logic [8:0]  crater_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] crater_data,
  // verilator lint_on UNUSEDSIGNAL

  // records toward the east FIFO
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        credit_return,

  output logic        idle
);

  localparam int CREDIT_W = $clog2(cdm_pkg::MATCH_FIFO_DEPTH + 1);

  typedef enum logic [1:0] {
    READ_A,
    READ_B,
    READ_C
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       final_read;
    logic [2:0] bin;
  } tag_t;

  phase_t              phase;
  logic [58:9]         held;
  logic [5:0]          held_bins;
  logic [31:0]         record;
  logic [CREDIT_W-1:0] credits;
  logic [1:0]          reserved;
  tag_t                read_tag;
  tag_t                data_tag;
  tag_t                check_tag;
  logic                entry_valid;
  logic [2:0]          entry_class;
  logic                passed;

  // a credit is reserved before the first read, and a record never waits
  assign candidate_pop = phase == READ_A && candidate_valid && credits > CREDIT_W'(reserved);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= READ_A;
      held <= '0;
      held_bins <= '0;
      record <= '0;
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
          crater_rd <= candidate_pop;
          read_tag <= {candidate_pop, 1'b1, 1'b0, candidate[8:6]};
          if (candidate_pop) begin
            held <= candidate[58:9];
            held_bins <= candidate[5:0];
            crater_addr <= candidate[50:42];
            phase <= READ_B;
          end
        end
        READ_B: begin
          crater_rd <= 1'b1;
          crater_addr <= held[41:33];
          read_tag <= {1'b1, 1'b0, 1'b0, held_bins[5:3]};
          phase <= READ_C;
        end
        default: begin
          crater_rd <= 1'b1;
          crater_addr <= held[32:24];
          read_tag <= {1'b1, 1'b0, 1'b1, held_bins[2:0]};
          record <= {held[58:51], held[50:42], held[23:9]};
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
      entry_class <= crater_data[2:0];
    end
  end

  // valid entry with a radius class within one of the bin
  logic [3:0] class_difference;
  logic       class_match;
  logic       resolve;
  logic       accept;

  assign class_difference = {1'b0, entry_class} - {1'b0, check_tag.bin};
  assign class_match = entry_valid
                       && (class_difference == 4'd0 || class_difference == 4'd1
                           || class_difference == 4'hF);
  assign resolve = check_tag.valid && check_tag.final_read;
  assign accept = resolve && passed && class_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 1'b0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      reserved <= '0;
    end else if (clear) begin
      passed <= 1'b0;
      rec_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (check_tag.valid) begin
        passed <= (check_tag.first || passed) && class_match;
      end
      rec_valid <= accept;
      if (accept) begin
        rec_data <= record;
      end
      reserved <= reserved + 2'(candidate_pop) - 2'(resolve);
    end
  end

  // credits survive an abort, because records already sent still return theirs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(cdm_pkg::MATCH_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(accept && !clear) + CREDIT_W'(credit_return);
    end
  end

  assign idle = phase == READ_A && !read_tag.valid && !data_tag.valid && !check_tag.valid
                && !rec_valid;

endmodule
