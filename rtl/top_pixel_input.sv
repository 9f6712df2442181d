module top_pixel_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_edge,
  input  logic [5:0]  pix_dir,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        pix_eof,

  output logic        in_valid,
  output logic        in_edge,
  output logic [5:0]  in_dir,
  output logic        in_sol,
  output logic        in_eol,
  output logic        in_sof,
  output logic        in_eof,
  output logic [10:0] in_x,
  output logic [9:0]  in_y
);

  logic [10:0] column_count;
  logic [9:0]  line_count;

  // west pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_sol <= pix_sol;
      in_eol <= pix_eol;
      in_sof <= pix_sof;
      in_eof <= pix_eof;
    end
  end

  always_ff @(posedge clk) begin
    in_edge <= pix_edge;
    in_dir <= pix_dir;
  end

  // column and line of this pixel
  assign in_x = in_sol ? 11'd0 : column_count;
  assign in_y = in_sof ? 10'd0 : (in_sol ? line_count + 10'd1 : line_count);

  // the column stops at 1024, beyond every frame width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
      line_count <= '0;
    end else if (in_valid) begin
      column_count <= in_x[10] ? in_x : in_x + 11'd1;
      line_count <= in_y;
    end
  end

endmodule
