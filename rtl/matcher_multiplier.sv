module matcher_multiplier #(
  parameter int WIDTH = 21,
  parameter int STEP = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [WIDTH-1:0]   multiplicand,
  input  logic [WIDTH-1:0]   multiplier,
  output logic               done,
  output logic [2*WIDTH-1:0] product
);

  localparam int STEPS = WIDTH / STEP;
  localparam int COUNT_W = $clog2(STEPS + 1);

  logic [WIDTH-1:0]      operand;
  logic [WIDTH-1:0]      high;
  logic [WIDTH-1:0]      low;
  logic [COUNT_W-1:0]    remaining;
  logic [WIDTH+STEP-1:0] sum;

  // radix 2^STEP, low digits of the multiplier first
  always_comb begin
    sum = {{STEP{1'b0}}, high};
    for (int bit_index = 0; bit_index < STEP; bit_index++) begin
      if (low[bit_index]) begin
        sum = sum + ((WIDTH+STEP)'(operand) << bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      high <= '0;
      low <= '0;
      remaining <= '0;
      done <= 1'b0;
    end else if (clear) begin
      remaining <= '0;
      done <= 1'b0;
    end else if (start) begin
      operand <= multiplicand;
      high <= '0;
      low <= multiplier;
      remaining <= COUNT_W'(STEPS);
      done <= 1'b0;
    end else if (remaining != '0) begin
      high <= sum[WIDTH+STEP-1:STEP];
      low <= {sum[STEP-1:0], low[WIDTH-1:STEP]};
      remaining <= remaining - 1'b1;
      done <= remaining == COUNT_W'(1);
    end else begin
      done <= 1'b0;
    end
  end

  assign product = {high, low};

endmodule
