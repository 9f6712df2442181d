module voter_bist
  import cdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  output logic                      active,
  output logic                      finished,
  output logic [NUM_BINS:0]         fail,

  // accumulator test ports, shared by the bins
  output logic                      bist_en,
  output logic                      port_a_men,
  output logic                      port_a_wen,
  output logic                      port_a_ren,
  output logic                      port_b_men,
  output logic                      port_b_wen,
  output logic                      port_b_ren,
  output logic [ACC_ADDR_W-1:0]     address,
  output logic [31:0]               data,

  // offset table test port
  output logic                      table_men,
  output logic                      table_wen,
  output logic                      table_ren,
  output logic [TABLE_WIDTH-1:0]    table_data,

  // captured read data
  input  logic [NUM_BINS-1:0][31:0] port_a_read,
  input  logic [NUM_BINS-1:0][31:0] port_b_read,
  input  logic [TABLE_WIDTH-1:0]    table_read
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE,
    FINISH
  } state_t;

  state_t                state;
  logic                  read_port_b;
  logic [2:0]            element;
  logic [ACC_ADDR_W-1:0] count;
  logic                  second;

  logic                  two_operations;
  logic                  write_operation;
  logic                  operation_value;
  logic                  last_count;
  logic                  last_operation;
  logic [ACC_ADDR_W-1:0] operation_address;

  logic                  check_a;
  logic                  check_b;
  logic                  check_table;
  logic                  expect_value;
  logic                  compare_a;
  logic                  compare_b;
  logic                  compare_table;
  logic                  compare_value;

  // operation decode
  assign two_operations = (element != UP_W0) & (element != UP_R0);
  assign write_operation = (element == UP_W0) | second;

  always_comb begin
    case (element)
      UP_R0_W1,
      DOWN_R0_W1: operation_value = second;
      UP_R1_W0,
      DOWN_R1_W0: operation_value = ~second;
      default: operation_value = 1'b0;
    endcase
  end

  assign operation_address = ((element == DOWN_R0_W1) | (element == DOWN_R1_W0)) ? ~count : count;
  assign last_count = &count;
  assign last_operation = read_port_b & (element == UP_R0) & last_count;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_port_b <= 1'b0;
      element <= UP_W0;
      count <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          state <= RUN;
          read_port_b <= 1'b0;
          element <= UP_W0;
          count <= '0;
          second <= 1'b0;
        end
        RUN: begin
          if (two_operations & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 1'b1;
            if (last_count) begin
              element <= (element == UP_R0) ? UP_W0 : element + 3'd1;
              if (element == UP_R0) begin
                read_port_b <= 1'b1;
              end
            end
            if (last_operation) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          state <= LEAVE;
        end
        LEAVE: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro test ports, one cycle behind the sequence
  // The first run reads on port A and writes on port B, and the second run does the reverse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      port_a_men <= 1'b0;
      port_a_wen <= 1'b0;
      port_a_ren <= 1'b0;
      port_b_men <= 1'b0;
      port_b_wen <= 1'b0;
      port_b_ren <= 1'b0;
      address <= '0;
      data <= '0;
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
      table_data <= '0;
    end else begin
      bist_en <= (state == ENTER) | (state == RUN) | (state == DRAIN) | ((state == IDLE) & start);
      port_a_men <= (state == RUN) & (write_operation == read_port_b);
      port_a_wen <= (state == RUN) & write_operation & read_port_b;
      port_a_ren <= (state == RUN) & ~write_operation & ~read_port_b;
      port_b_men <= (state == RUN) & (write_operation != read_port_b);
      port_b_wen <= (state == RUN) & write_operation & ~read_port_b;
      port_b_ren <= (state == RUN) & ~write_operation & read_port_b;
      address <= operation_address;
      data <= {32{operation_value}};
      table_men <= (state == RUN) & (operation_address[ACC_ADDR_W-1:TABLE_ADDR_W] == '0);
      table_wen <= (state == RUN) & write_operation;
      table_ren <= (state == RUN) & ~write_operation;
      table_data <= {TABLE_WIDTH{operation_value}};
    end
  end

  // compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      check_table <= 1'b0;
      expect_value <= 1'b0;
      compare_a <= 1'b0;
      compare_b <= 1'b0;
      compare_table <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      check_a <= port_a_ren;
      check_b <= port_b_ren;
      check_table <= table_men & table_ren;
      expect_value <= data[0];
      compare_a <= check_a;
      compare_b <= check_b;
      compare_table <= check_table;
      compare_value <= expect_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == IDLE) & start) begin
      fail <= '0;
    end else begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        if (compare_a & (port_a_read[bin] != {32{compare_value}})) begin
          fail[bin] <= 1'b1;
        end
        if (compare_b & (port_b_read[bin] != {32{compare_value}})) begin
          fail[bin] <= 1'b1;
        end
      end
      if (compare_table & (table_read != {TABLE_WIDTH{compare_value}})) begin
        fail[NUM_BINS] <= 1'b1;
      end
    end
  end

  assign active = state != IDLE;
  assign finished = state == FINISH;

endmodule
