module cdm_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  // verilator lint_off SYMRSVDWORD
  input  logic        abort,
  // verilator lint_on SYMRSVDWORD
  input  logic [8:0]  list_count,
  input  logic [7:0]  tol_ratio,
  input  logic [7:0]  tol_angle,

  // detection list
  output logic        list_rd,
  output logic [7:0]  list_addr,
  input  logic [31:0] list_data,

  // triangle index
  output logic        tri_rd,
  output logic [8:0]  tri_addr,
  input  logic [31:0] tri_lo_data,
  input  logic [31:0] tri_hi_data,

  // crater table
  output logic        crater_rd,
  output logic [8:0]  crater_addr,
  input  logic [31:0] crater_data,

  // match records
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        credit_return,

  output logic        busy,
  output logic        done
);

  // commands are registered first, because the clear reaches every unit
  logic       start_q;
  logic       abort_q;
  logic [8:0] count;
  logic [7:0] tolerance_ratio;
  logic [7:0] tolerance_angle;
  logic       running;
  logic       ended;
  logic       clear;
  logic       launch;
  logic       all_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      count <= '0;
      tolerance_ratio <= '0;
      tolerance_angle <= '0;
    end else begin
      start_q <= start;
      abort_q <= abort;
      if (start) begin
        count <= list_count;
        tolerance_ratio <= tol_ratio;
        tolerance_angle <= tol_angle;
      end
    end
  end

  assign clear = start_q || abort_q;
  assign launch = start_q && !abort_q && count >= 9'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ended <= 1'b0;
    end else if (abort_q) begin
      running <= 1'b0;
      ended <= 1'b0;
    end else if (start_q) begin
      running <= launch;
      ended <= !launch;
    end else if (running && all_idle) begin
      running <= 1'b0;
      ended <= 1'b1;
    end else begin
      ended <= 1'b0;
    end
  end

  assign busy = running || start_q;
  assign done = ended;

  // nearest neighbours, four craters a pass
  logic                      crater_valid;
  logic [7:0]                crater_index;
  logic [cdm_pkg::BIN_W-1:0] crater_bin;
  logic [21:0]               near_offset;
  logic [20:0]               near_distance;
  logic [cdm_pkg::BIN_W-1:0] near_bin;
  logic [21:0]               far_offset;
  logic [20:0]               far_distance;
  logic [cdm_pkg::BIN_W-1:0] far_bin;
  logic                      crater_take;
  logic                      neighbors_finished;

  matcher_neighbors u_neighbors (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(launch),
    .count(count),
    .list_rd(list_rd),
    .list_addr(list_addr),
    .list_data(list_data),
    .crater_valid(crater_valid),
    .crater_index(crater_index),
    .crater_bin(crater_bin),
    .near_offset(near_offset),
    .near_distance(near_distance),
    .near_bin(near_bin),
    .far_offset(far_offset),
    .far_distance(far_distance),
    .far_bin(far_bin),
    .crater_take(crater_take),
    .finished(neighbors_finished)
  );

  // side ratio and angle codes
  logic                        job_valid;
  logic [7:0]                  job_index;
  logic [3*cdm_pkg::BIN_W-1:0] job_bins;
  logic [10:0]                 job_ratio;
  logic [10:0]                 job_angle;
  logic                        job_take;
  logic                        geometry_idle;

  matcher_geometry u_geometry (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .crater_valid(crater_valid),
    .crater_index(crater_index),
    .crater_bin(crater_bin),
    .near_offset(near_offset),
    .near_distance(near_distance),
    .near_bin(near_bin),
    .far_offset(far_offset),
    .far_distance(far_distance),
    .far_bin(far_bin),
    .crater_take(crater_take),
    .job_valid(job_valid),
    .job_index(job_index),
    .job_bins(job_bins),
    .job_ratio(job_ratio),
    .job_angle(job_angle),
    .job_take(job_take),
    .idle(geometry_idle)
  );

  // triangle index probes
  logic                            candidate_valid;
  logic [cdm_pkg::CANDIDATE_W-1:0] candidate;
  logic                            candidate_pop;
  logic                            probe_idle;

  matcher_probe u_probe (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .tolerance_ratio(tolerance_ratio),
    .tolerance_angle(tolerance_angle),
    .job_valid(job_valid),
    .job_index(job_index),
    .job_bins(job_bins),
    .job_ratio(job_ratio),
    .job_angle(job_angle),
    .job_take(job_take),
    .tri_rd(tri_rd),
    .tri_addr(tri_addr),
    .tri_lo_data(tri_lo_data),
    .tri_hi_data(tri_hi_data),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .candidate_pop(candidate_pop),
    .idle(probe_idle)
  );

  // crater table checks and records
  logic check_idle;

  matcher_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .candidate_pop(candidate_pop),
    .crater_rd(crater_rd),
    .crater_addr(crater_addr),
    .crater_data(crater_data),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .credit_return(credit_return),
    .idle(check_idle)
  );

  assign all_idle = neighbors_finished && geometry_idle && probe_idle && check_idle;

endmodule
