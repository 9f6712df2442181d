module matcher_root #(
  parameter int ROOT_W = 11
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                start,
  input  logic [2*ROOT_W-1:0] radicand,
  output logic                done,
  output logic [ROOT_W-1:0]   root
);

  localparam int COUNT_W = $clog2(ROOT_W + 1);

  logic [ROOT_W:0]    remainder;
  logic [COUNT_W-1:0] remaining;
  logic [1:0]         pair;
  logic [ROOT_W+2:0]  current;
  logic [ROOT_W+3:0]  difference;
  logic               fits;

  // the radicand is not copied, so the caller holds it until done
  always_comb begin
    pair = '0;
    for (int step = 0; step < ROOT_W; step++) begin
      if (remaining == COUNT_W'(step + 1)) begin
        pair = radicand[2*step +: 2];
      end
    end
  end

  // restoring square root, one bit a cycle from the top pair down. The
  // remainder stays at or below twice the root.
  assign current = {remainder, pair};
  assign difference = {1'b0, current} - {2'b00, root, 2'b01};
  assign fits = !difference[ROOT_W+3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      remaining <= '0;
      root <= '0;
      done <= 1'b0;
    end else if (clear) begin
      remaining <= '0;
      done <= 1'b0;
    end else if (start) begin
      remainder <= '0;
      remaining <= COUNT_W'(ROOT_W);
      root <= '0;
      done <= 1'b0;
    end else if (remaining != '0) begin
      remainder <= fits ? difference[ROOT_W:0] : current[ROOT_W:0];
      root <= {root[ROOT_W-2:0], fits};
      remaining <= remaining - 1'b1;
      done <= remaining == COUNT_W'(1);
    end else begin
      done <= 1'b0;
    end
  end

endmodule
