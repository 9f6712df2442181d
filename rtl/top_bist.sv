module top_bist
  import cdm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            bist_command,
  input  logic                            matcher_busy,
  input  logic                            parts_idle,
  input  logic [NUM_PARTS-1:0]            parts_done,
  input  logic [NUM_PARTS*PART_SRAMS-1:0] parts_fail,
  input  logic [31:0]                     list_capture,
  input  logic [31:0]                     tri_lo_capture,
  input  logic [31:0]                     tri_hi_capture,
  input  logic [31:0]                     crater_capture,

  output logic                            clock_request,
  output logic                            bist_busy,
  output logic                            clear_busy,
  output logic [31:0]                     bist_status,
  output logic                            bist_finished,
  output logic                            bist_start,

  // test ports of the four macros
  output logic                            bist_en,
  output logic [3:0]                      bist_men,
  output logic                            bist_wen,
  output logic                            bist_ren,
  output logic [8:0]                      bist_address,
  output logic [31:0]                     bist_data,

  // clear sweep on the functional ports
  output logic                            sweep_write,
  output logic [8:0]                      sweep_address
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_QUIESCE = 4'd1;
  localparam logic [3:0] STATE_GATE_ON = 4'd2;
  localparam logic [3:0] STATE_ENTER = 4'd3;
  localparam logic [3:0] STATE_MARCH = 4'd4;
  localparam logic [3:0] STATE_DRAIN = 4'd5;
  localparam logic [3:0] STATE_EXIT = 4'd6;
  localparam logic [3:0] STATE_GAP = 4'd7;
  localparam logic [3:0] STATE_SWEEP = 4'd8;
  localparam logic [3:0] STATE_PARTS = 4'd9;
  localparam logic [3:0] STATE_FINISH = 4'd10;

  logic [3:0]  state;
  logic        after_bist;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  address;
  logic [3:0]  read_d1;
  logic [3:0]  read_d2;
  logic        expect_d1;
  logic        expect_d2;
  logic [3:0]  fail;

  logic                            march;
  logic                            single;
  logic                            descending;
  logic                            op_write;
  logic                            write_one;
  logic                            expect_one;
  logic                            last_address;
  logic [31:0]                     capture [4];
  logic [NUM_PARTS*PART_SRAMS-1:0] parts_result;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign march = state == STATE_MARCH;
  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | phase;
  assign write_one = phase & ((element == 3'd1) | (element == 3'd3));
  assign expect_one = (element == 3'd2) | (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'h1FF);

  assign bist_en = (state == STATE_ENTER) | march | (state == STATE_DRAIN);
  assign bist_men = march ? {3'b111, !address[8]} : 4'b0000;
  assign bist_wen = march & op_write;
  assign bist_ren = march & !op_write;
  assign bist_address = address;
  assign bist_data = {32{write_one}};

  assign sweep_write = state == STATE_SWEEP;
  assign sweep_address = address;

  // the clock also runs in reset, so every flop behind the gate takes its reset value
  assign clock_request = !rst_n | bist_command | (state != STATE_IDLE);
  assign bist_busy = after_bist & (state != STATE_IDLE);
  assign clear_busy = (!after_bist & (state != STATE_IDLE)) | sweep_write;
  assign bist_finished = after_bist & (state == STATE_FINISH);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SWEEP;
      after_bist <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (bist_command) begin
            state <= STATE_QUIESCE;
            after_bist <= 1'b1;
          end
        end

        STATE_QUIESCE: begin
          if (!matcher_busy & parts_idle) begin
            state <= STATE_GATE_ON;
            bist_start <= 1'b1;
          end
        end

        STATE_GATE_ON: begin
          state <= STATE_ENTER;
          element <= '0;
          phase <= 1'b0;
          address <= '0;
        end

        STATE_ENTER: begin
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          if (!single & !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;

            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state <= STATE_DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 9'h1FF : 9'd0;
            end
          end
        end

        STATE_DRAIN: begin
          state <= STATE_EXIT;
        end

        STATE_EXIT: begin
          state <= STATE_GAP;
        end

        STATE_GAP: begin
          state <= STATE_SWEEP;
          address <= '0;
        end

        STATE_SWEEP: begin
          address <= address + 9'd1;

          if (address == 9'h1FF) begin
            state <= STATE_PARTS;
          end
        end

        STATE_PARTS: begin
          if (parts_idle) begin
            state <= STATE_FINISH;
          end
        end

        default: begin
          state <= STATE_IDLE;
          after_bist <= 1'b0;
        end
      endcase
    end
  end

  // read compare, two cycles after each read
  assign capture[0] = list_capture;
  assign capture[1] = tri_lo_capture;
  assign capture[2] = tri_hi_capture;
  assign capture[3] = crater_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= '0;
      read_d2 <= '0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      fail <= '0;
    end else begin
      read_d1 <= bist_ren ? bist_men : 4'b0000;
      read_d2 <= read_d1;
      expect_d1 <= expect_one;
      expect_d2 <= expect_d1;

      if (bist_command) begin
        fail <= '0;
      end

      for (int memory = 0; memory < 4; memory++) begin
        if (read_d2[memory] & (capture[memory] != {32{expect_d2}})) begin
          fail[memory] <= 1'b1;
        end
      end
    end
  end

  // a partition that reports no done counts as failed
  always_comb begin
    for (int part = 0; part < NUM_PARTS; part++) begin
      parts_result[part*PART_SRAMS +: PART_SRAMS] = parts_fail[part*PART_SRAMS +: PART_SRAMS] | {PART_SRAMS{!parts_done[part]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_status <= '0;
    end else if (bist_command) begin
      bist_status <= '0;
    end else if (bist_finished) begin
      bist_status <= {fail, parts_result, {(30 - NUM_SRAMS){1'b0}}, (|fail) | (|parts_result), 1'b1};
    end
  end

endmodule
