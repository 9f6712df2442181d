module voter_retire_sequence
  import cdm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // from the partition control
  input  logic             pass_start,
  input  logic             clear_start,
  input  logic [3:0]       row,
  input  logic             upper,
  input  logic             lower,
  output logic             active,

  // port A reads, rows u and l alternating
  output logic             read_request,
  output logic [8:0]       read_address,

  // port B clears
  output logic             clear_request,
  output logic [8:0]       clear_address,

  // retire datapath steps
  output logic             hold_load,
  output logic             window_load,
  output logic             window_zero,
  output logic             window_shift,
  output logic             beat_compute,
  output logic             beat_valid,
  output logic [PAIR_W-1:0] beat_pair
);

  // Reads go out in steps 0 to 63 and their data arrives three steps later. A window is
  // loaded every two steps from step 4, and beats are computed in steps 6 to 69.
  localparam logic [6:0] PASS_LAST_STEP = 7'd70;
  localparam logic [6:0] CLEAR_LAST_STEP = 7'd31;

  logic             pass_mode;
  logic [6:0]       step;
  logic [3:0]       upper_row;
  logic [3:0]       lower_row;
  logic             last_step;

  assign last_step = pass_mode ? (step == PASS_LAST_STEP) : (step == CLEAR_LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_mode <= 1'b0;
      step <= '0;
    end else if (pass_start | clear_start) begin
      active <= 1'b1;
      pass_mode <= pass_start;
      step <= '0;
    end else if (active) begin
      active <= ~last_step;
      step <= step + 7'd1;
    end
  end

  assign lower_row = row;
  assign upper_row = row - 4'd1;

  // reads
  assign read_request = active & pass_mode & ~step[6] & (step[0] ? lower : upper);
  assign read_address = {step[0] ? lower_row : upper_row, step[5:1]};

  // clear a word of row u after its read, or a word of the commanded row
  always_comb begin
    clear_request = active & ~pass_mode & ~step[6] & ~step[5];
    clear_address = {row, step[4:0]};
    if (pass_mode) begin
      clear_request = active & ~step[6] & step[0] & upper;
      clear_address = {upper_row, step[5:1]};
    end
  end

  // datapath, window steps decoded one step ahead
  assign hold_load = active & pass_mode & step[0];
  assign beat_compute = active & pass_mode & (step >= 7'd6) & (step <= 7'd69);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      window_zero <= 1'b0;
      window_shift <= 1'b0;
      beat_valid <= 1'b0;
      beat_pair <= '0;
    end else begin
      window_load <= active & pass_mode & step[0] & (step >= 7'd3) & (step <= 7'd67);
      window_zero <= step == 7'd67;
      window_shift <= active & pass_mode & ~step[0] & (step >= 7'd4) & (step <= 7'd68);
      beat_valid <= beat_compute & upper;
      beat_pair <= PAIR_W'(step - 7'd6);
    end
  end

endmodule
