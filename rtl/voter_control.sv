module voter_control
  import cdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // commands from the pins
  input  logic                  command_valid,
  input  logic [1:0]            command,
  input  logic [3:0]            command_row,
  input  logic                  command_upper,
  input  logic                  command_lower,
  input  logic                  bist_request,

  // unit status
  input  logic                  pixels_in_flight,
  input  logic                  table_busy,
  input  logic                  retire_active,
  input  logic                  bist_finished,

  // retire
  output logic                  pass_start,
  output logic                  clear_start,
  output logic                  frame_start,
  output logic [3:0]            row,
  output logic                  upper,
  output logic                  lower,

  // memory owners
  output logic                  vote_enable,
  output logic                  table_allow,
  output logic                  sweep_active,
  output logic [ACC_ADDR_W-1:0] sweep_address,
  output logic                  bist_go,

  // status
  output logic                  busy,
  output logic                  bist_done
);

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    PASS_WAIT,
    PASS_RUN,
    CLEAR_WAIT,
    CLEAR_RUN,
    BIST_WAIT,
    BIST_RUN,
    BIST_GAP
  } state_t;

  state_t state;
  logic   bist_pending;
  logic   after_bist;
  logic   command_pass;
  logic   command_clear;

  assign command_pass = command_valid & (command == CMD_PASS);
  assign command_clear = command_valid & (command == CMD_CLEAR_ROW);
  assign frame_start = command_valid & (command == CMD_FRAME_START);

  assign pass_start = (state == PASS_WAIT) & ~pixels_in_flight;
  assign clear_start = (state == CLEAR_WAIT) & ~pixels_in_flight;
  assign bist_go = (state == BIST_WAIT) & ~pixels_in_flight & ~table_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_address <= '0;
      bist_pending <= 1'b0;
      after_bist <= 1'b0;
      bist_done <= 1'b0;
      row <= '0;
      upper <= 1'b0;
      lower <= 1'b0;
    end else begin
      if (bist_request) begin
        bist_pending <= 1'b1;
        bist_done <= 1'b0;
      end

      if ((state == IDLE) & (command_pass | command_clear)) begin
        row <= command_row;
        upper <= command_upper;
        lower <= command_lower;
      end

      case (state)
        SWEEP: begin
          sweep_address <= sweep_address + 1'b1;
          if (&sweep_address) begin
            state <= IDLE;
            bist_done <= after_bist;
            after_bist <= 1'b0;
          end
        end
        IDLE: begin
          if (command_pass) begin
            state <= PASS_WAIT;
          end else if (command_clear) begin
            state <= CLEAR_WAIT;
          end else if (bist_pending) begin
            state <= BIST_WAIT;
          end
        end
        PASS_WAIT: begin
          if (pass_start) begin
            state <= PASS_RUN;
          end
        end
        CLEAR_WAIT: begin
          if (clear_start) begin
            state <= CLEAR_RUN;
          end
        end
        PASS_RUN,
        CLEAR_RUN: begin
          if (~retire_active) begin
            state <= IDLE;
          end
        end
        BIST_WAIT: begin
          if (bist_go) begin
            state <= BIST_RUN;
            bist_pending <= 1'b0;
          end
        end
        BIST_RUN: begin
          if (bist_finished) begin
            state <= BIST_GAP;
          end
        end
        default: begin
          state <= SWEEP;
          sweep_address <= '0;
          after_bist <= 1'b1;
        end
      endcase
    end
  end

  assign vote_enable = state == IDLE;
  assign table_allow = (state != SWEEP) & (state != BIST_RUN) & (state != BIST_GAP);
  assign sweep_active = state == SWEEP;

  // seen at the top within the quiet time after a command
  assign busy = (state != IDLE) | bist_pending | bist_request | command_pass | command_clear;

endmodule
