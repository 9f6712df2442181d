module matcher_geometry (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // crater and neighbours
  input  logic                        crater_valid,
  input  logic [7:0]                  crater_index,
  input  logic [cdm_pkg::BIN_W-1:0]   crater_bin,
  input  logic [21:0]                 near_offset,
  input  logic [20:0]                 near_distance,
  input  logic [cdm_pkg::BIN_W-1:0]   near_bin,
  input  logic [21:0]                 far_offset,
  input  logic [20:0]                 far_distance,
  input  logic [cdm_pkg::BIN_W-1:0]   far_bin,
  output logic                        crater_take,

  // fine ratio and angle
  output logic                        job_valid,
  output logic [7:0]                  job_index,
  output logic [3*cdm_pkg::BIN_W-1:0] job_bins,
  output logic [10:0]                 job_ratio,
  output logic [10:0]                 job_angle,
  input  logic                        job_take,

  output logic                        idle
);

  localparam int WIDTH = 21;

  typedef enum logic [2:0] {
    IDLE,
    PRODUCT_X,
    PRODUCT_Y,
    PRODUCT_SIDES,
    PRODUCT_DOT,
    DIVIDE,
    OUTPUT
  } state_t;

  state_t state;
  logic   launch;

  function automatic logic [9:0] magnitude(input logic [10:0] value);
    return value[10] ? 10'(-value) : value[9:0];
  endfunction

  // operands of one crater
  logic [9:0]        near_x;
  logic [9:0]        near_y;
  logic [9:0]        far_x;
  logic [9:0]        far_y;
  logic              negative_x;
  logic              negative_y;
  logic [WIDTH-1:0]  near_side;
  logic [WIDTH-1:0]  far_side;
  logic [19:0]       product_x;
  logic              dot_negative;
  logic [WIDTH-1:0]  dot_magnitude;
  logic [2*WIDTH-1:0] sides;

  // one multiplier, four products in turn
  logic [WIDTH-1:0]   multiplicand;
  logic [WIDTH-1:0]   multiplier;
  logic               product_done;
  logic [2*WIDTH-1:0] product;

  always_comb begin
    case (state)
      PRODUCT_X: begin
        multiplicand = WIDTH'(near_x);
        multiplier = WIDTH'(far_x);
      end
      PRODUCT_Y: begin
        multiplicand = WIDTH'(near_y);
        multiplier = WIDTH'(far_y);
      end
      PRODUCT_SIDES: begin
        multiplicand = near_side;
        multiplier = far_side;
      end
      default: begin
        multiplicand = dot_magnitude;
        multiplier = dot_magnitude;
      end
    endcase
  end

  matcher_multiplier #(
    .WIDTH(WIDTH),
    .STEP(3)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(launch),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .done(product_done),
    .product(product)
  );

  // 2^22 * d1 / d2 and its square root, started with the crater and done long before the angle
  logic        ratio_done;
  logic [22:0] ratio_quotient;
  logic        take;

  assign take = state == IDLE && crater_valid;

  matcher_divider #(
    .WIDTH(WIDTH),
    .QUOTIENT_W(23)
  ) u_ratio (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(take),
    .numerator(near_distance),
    .denominator(far_distance),
    .done(ratio_done),
    .quotient(ratio_quotient)
  );

  // a quotient of 2^22 or more saturates the root at 2047. The quotient holds until the next
  // crater is taken, long after the root is done.
  logic [21:0] radicand;
  logic        root_done;
  logic [10:0] root;

  assign radicand = ratio_quotient[22] ? '1 : ratio_quotient[21:0];

  matcher_root #(
    .ROOT_W(11)
  ) u_root (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(ratio_done),
    .radicand(radicand),
    .done(root_done),
    .root(root)
  );

  // 1024 * dot^2 / (d1 * d2)
  logic        angle_start;
  logic        angle_done;
  logic [10:0] angle_quotient;

  assign angle_start = state == PRODUCT_DOT && product_done;

  matcher_divider #(
    .WIDTH(2 * WIDTH),
    .QUOTIENT_W(11)
  ) u_angle (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(angle_start),
    .numerator(product),
    .denominator(sides),
    .done(angle_done),
    .quotient(angle_quotient)
  );

  // dot product from the two signed terms
  logic [21:0] term_x;
  logic [21:0] term_y;
  logic [21:0] dot;

  assign term_x = negative_x ? -{2'b00, product_x} : {2'b00, product_x};
  assign term_y = negative_y ? -{2'b00, product[19:0]} : {2'b00, product[19:0]};
  assign dot = term_x + term_y;

  // saturated code
  logic [9:0]  angle_code;

  assign angle_code = angle_quotient[10] ? 10'd1023 : angle_quotient[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      launch <= 1'b0;
      near_x <= '0;
      near_y <= '0;
      far_x <= '0;
      far_y <= '0;
      negative_x <= 1'b0;
      negative_y <= 1'b0;
      near_side <= '0;
      far_side <= '0;
      product_x <= '0;
      dot_negative <= 1'b0;
      dot_magnitude <= '0;
      sides <= '0;
      job_index <= '0;
      job_bins <= '0;
      job_ratio <= '0;
      job_angle <= '0;
    end else if (clear) begin
      state <= IDLE;
      launch <= 1'b0;
    end else begin
      launch <= 1'b0;
      if (root_done) begin
        job_ratio <= root;
      end

      case (state)
        IDLE: begin
          if (crater_valid) begin
            near_x <= magnitude(near_offset[21:11]);
            near_y <= magnitude(near_offset[10:0]);
            far_x <= magnitude(far_offset[21:11]);
            far_y <= magnitude(far_offset[10:0]);
            negative_x <= near_offset[21] ^ far_offset[21];
            negative_y <= near_offset[10] ^ far_offset[10];
            near_side <= near_distance;
            far_side <= far_distance;
            job_index <= crater_index;
            job_bins <= {crater_bin, near_bin, far_bin};
            state <= PRODUCT_X;
            launch <= 1'b1;
          end
        end
        PRODUCT_X: begin
          if (product_done) begin
            product_x <= product[19:0];
            state <= PRODUCT_Y;
            launch <= 1'b1;
          end
        end
        PRODUCT_Y: begin
          if (product_done) begin
            dot_negative <= dot[21];
            dot_magnitude <= dot[21] ? WIDTH'(-dot) : dot[WIDTH-1:0];
            state <= PRODUCT_SIDES;
            launch <= 1'b1;
          end
        end
        PRODUCT_SIDES: begin
          if (product_done) begin
            sides <= product;
            state <= PRODUCT_DOT;
            launch <= 1'b1;
          end
        end
        PRODUCT_DOT: begin
          if (product_done) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (angle_done) begin
            job_angle <= dot_negative ? 11'd1023 - 11'(angle_code) : 11'd1024 + 11'(angle_code);
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (job_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign crater_take = take;
  assign job_valid = state == OUTPUT;
  assign idle = state == IDLE;

endmodule
