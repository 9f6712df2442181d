module matcher_divider #(
  parameter int WIDTH = 21,
  parameter int QUOTIENT_W = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  start,
  input  logic [WIDTH-1:0]      numerator,
  input  logic [WIDTH-1:0]      denominator,
  output logic                  done,
  output logic [QUOTIENT_W-1:0] quotient
);

  localparam int COUNT_W = $clog2(QUOTIENT_W + 1);

  logic [WIDTH:0]       remainder;
  logic [WIDTH-1:0]     divisor;
  logic [COUNT_W-1:0]   remaining;
  logic [WIDTH+1:0]     difference;
  logic                 fits;
  logic [WIDTH-1:0]     kept;

  // restoring division, one bit a cycle. The numerator never exceeds the
  // denominator, and the remainder stays below twice the divisor.
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !difference[WIDTH+1];
  assign kept = fits ? difference[WIDTH-1:0] : remainder[WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      remaining <= '0;
      quotient <= '0;
      done <= 1'b0;
    end else if (clear) begin
      remaining <= '0;
      done <= 1'b0;
    end else if (start) begin
      remainder <= {1'b0, numerator};
      divisor <= denominator;
      remaining <= COUNT_W'(QUOTIENT_W);
      quotient <= '0;
      done <= 1'b0;
    end else if (remaining != '0) begin
      remainder <= {kept, 1'b0};
      quotient <= {quotient[QUOTIENT_W-2:0], fits};
      remaining <= remaining - 1'b1;
      done <= remaining == COUNT_W'(1);
    end else begin
      done <= 1'b0;
    end
  end

endmodule
