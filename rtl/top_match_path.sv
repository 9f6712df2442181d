module top_match_path
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // matcher in the west
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  output logic        credit_return,
  output logic        record_taken,
  input  logic        irq_level,

  // east pins
  output logic        match_valid,
  input  logic        match_ready,
  output logic [31:0] match_data,
  output logic        match_irq
);

  localparam int POINTER_W = $clog2(MATCH_FIFO_DEPTH);

  logic                 west_valid;
  logic [31:0]          west_data;
  logic [31:0]          entries [MATCH_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   fill;
  logic                 empty;
  logic                 hold;
  logic                 pop;

  // launch flops in the west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      west_data <= rec_data;
    end
  end

  // record fifo at the east pins
  assign empty = fill == '0;
  assign hold = match_valid & !match_ready;
  assign pop = !hold & !empty;

  always_ff @(posedge clk) begin
    if (west_valid) begin
      entries[write_pointer] <= west_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (west_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (west_valid & !pop) begin
        fill <= fill + 1'b1;
      end else if (pop & !west_valid) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // east output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_data <= '0;
      match_irq <= 1'b0;
      credit_return <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      match_valid <= hold | !empty;

      if (pop) begin
        match_data <= entries[read_pointer];
      end

      match_irq <= irq_level;
      credit_return <= pop;
      record_taken <= match_valid & match_ready;
    end
  end

endmodule
