module merger_column_best (
  input  logic [cdm_pkg::TOTAL_BINS*cdm_pkg::RET_FIELD_W-1:0] hits,
  output logic                                                best_valid,
  output logic [7:0]                                          best_count,
  output logic [cdm_pkg::BIN_W-1:0]                           best_bin,
  output logic [2:0]                                          best_sx,
  output logic [2:0]                                          best_sy
);

  localparam int FIELD_W = cdm_pkg::RET_FIELD_W;
  localparam int BINS = cdm_pkg::TOTAL_BINS;
  localparam int LEVELS = cdm_pkg::BIN_W;

  // one node of the tree
  typedef struct packed {
    logic                        valid;
    logic [7:0]                  count;
    logic [cdm_pkg::BIN_W-1:0]   bin;
    logic [2:0]                  sx;
    logic [2:0]                  sy;
  } node_t;

  node_t tree [LEVELS+1][BINS];

  // nodes of a level, rounded up
  function automatic int nodes(input int level);
    return (BINS + (1 << level) - 1) >> level;
  endfunction

  // leaves in bin order
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int index = 0; index < BINS; index++) begin
        tree[level][index] = '0;
      end
    end

    for (int bin = 0; bin < BINS; bin++) begin
      tree[0][bin].valid = hits[bin*FIELD_W+14];
      tree[0][bin].count = hits[bin*FIELD_W+6 +: 8];
      tree[0][bin].bin = cdm_pkg::BIN_W'(bin);
      tree[0][bin].sx = hits[bin*FIELD_W+3 +: 3];
      tree[0][bin].sy = hits[bin*FIELD_W +: 3];
    end

    // a tie goes to the left node, which holds the lower bins
    // A level of an odd number of nodes passes its last node up unopposed.
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < nodes(level + 1); index++) begin
        if (2 * index + 1 >= nodes(level)) begin
          tree[level+1][index] = tree[level][2*index];
        end else if (tree[level][2*index].valid
                     && (!tree[level][2*index+1].valid
                         || tree[level][2*index].count >= tree[level][2*index+1].count)) begin
          tree[level+1][index] = tree[level][2*index];
        end else begin
          tree[level+1][index] = tree[level][2*index+1];
        end
      end
    end
  end

  assign best_valid = tree[LEVELS][0].valid;
  assign best_count = tree[LEVELS][0].count;
  assign best_bin = tree[LEVELS][0].bin;
  assign best_sx = tree[LEVELS][0].sx;
  assign best_sy = tree[LEVELS][0].sy;

endmodule
