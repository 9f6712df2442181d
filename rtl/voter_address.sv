module voter_address
  import cdm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // pixel at P0
  input  logic                         pixel_valid,
  input  logic                         pixel_edge,
  input  logic [5:0]                   pixel_dir,
  input  logic [COORD_W-1:0]           pixel_x,
  input  logic [COORD_W-1:0]           pixel_y,
  input  logic                         vote_enable,

  // frame settings
  input  logic                         bank,
  input  logic [COORD_W-1:0]           width_m1,
  input  logic [COORD_W-1:0]           height_m1,

  // table access
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic [TABLE_PORT_ADDR_W-1:0] table_address,
  input  logic [31:0]                  table_write_data,
  input  logic                         table_allow,
  output logic                         table_busy,
  output logic                         table_ack,
  output logic                         table_read_valid,
  output logic [31:0]                  table_read_data,

  // clear sweep
  input  logic                         sweep_active,
  input  logic [TABLE_ADDR_W-1:0]      sweep_address,

  // memory test port
  input  logic                         bist_en,
  input  logic                         bist_men,
  input  logic                         bist_wen,
  input  logic                         bist_ren,
  input  logic [TABLE_ADDR_W-1:0]      bist_address,
  input  logic [TABLE_WIDTH-1:0]       bist_data,
  output logic [TABLE_WIDTH-1:0]       table_word,

  // votes at P2, registered by the accumulator units
  output logic                         busy,
  output logic [NUM_BINS-1:0]          vote_apply,
  output logic [NUM_BINS-1:0]          vote_drop,
  output logic [NUM_BINS-1:0][8:0]     vote_address,
  output logic [NUM_BINS-1:0][1:0]     vote_lane
);

  logic                    pixel_vote;
  logic                    table_pending;
  logic                    table_issue;
  logic                    memory_enable;
  logic                    memory_write;
  logic                    memory_read;
  logic [TABLE_ADDR_W-1:0] access_address;
  logic [TABLE_WIDTH-1:0]  access_data;
  logic [TABLE_WIDTH-1:0]  access_mask;
  logic [TABLE_ADDR_W-1:0] pixel_address;
  logic [TABLE_ADDR_W-1:0] memory_address;
  logic [TABLE_WIDTH-1:0]  memory_data;
  logic [TABLE_WIDTH-1:0]  memory_mask;
  logic [TABLE_WIDTH-1:0]  memory_out;

  logic                 stage1_valid;
  logic [COORD_W-1:0]   stage1_x;
  logic [COORD_W-1:0]   stage1_y;
  logic                 stage1_ack;
  logic                 stage1_read;
  logic                 stage1_bank;

  logic                 stage2_valid;
  logic [COORD_W-1:0]   stage2_x;
  logic [COORD_W-1:0]   stage2_y;
  logic                 stage2_ack;
  logic                 stage2_read;
  logic                 stage2_bank;
  logic [16*NUM_BINS-1:0] offset_word;

  // table port owner
  assign pixel_vote = pixel_valid & pixel_edge & vote_enable;

  assign table_issue = table_pending & table_allow & ~pixel_vote & ~sweep_active;

  // word, data and mask of an access
  // At one bin the mask keeps writes off the absent bin's half-word, so that it reads 0.
  if (TABLE_BANK_WORDS) begin : g_word_access
    assign access_address = {1'b0, table_address[TABLE_PORT_ADDR_W-1:1]};
    assign access_data = {table_write_data[15:0], table_write_data};
    assign access_mask = table_address[0] ? {{16{1'b1}}, {32{1'b0}}} : {{16{1'b0}}, {32{1'b1}}};
    assign pixel_address = {1'b0, pixel_dir, bank};
  end else begin : g_half_access
    localparam logic [31:0] BANK_MASK = {32{1'b1}} >> (32 - 16 * NUM_BINS);

    assign access_address = table_address[TABLE_PORT_ADDR_W-1:1];
    assign access_data = {table_write_data, table_write_data};
    assign access_mask = table_address[0] ? {BANK_MASK, 32'd0} : {32'd0, BANK_MASK};
    assign pixel_address = pixel_dir;
  end

  always_comb begin
    memory_enable = pixel_vote | table_issue | sweep_active;
    memory_write = sweep_active | (table_issue & table_write);
    memory_read = pixel_vote | (table_issue & ~table_write);
    memory_address = access_address;
    memory_data = access_data;
    memory_mask = access_mask;
    if (pixel_vote) begin
      memory_address = pixel_address;
    end
    if (sweep_active) begin
      memory_address = sweep_address;
      memory_data = '0;
      memory_mask = '1;
    end
  end

  cdm_sram_1p #(
    .WORDS(TABLE_WORDS),
    .WIDTH(TABLE_WIDTH)
  ) u_table (
    .clk(clk),
    .men(memory_enable),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_address),
    .din(memory_data),
    .bm(memory_mask),
    .dout(memory_out),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm({TABLE_WIDTH{1'b1}})
  );

  // request held until served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_request) begin
      table_pending <= 1'b1;
    end else if (table_issue) begin
      table_pending <= 1'b0;
    end
  end

  // P1 table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_x <= '0;
      stage1_y <= '0;
      stage1_ack <= 1'b0;
      stage1_read <= 1'b0;
      stage1_bank <= 1'b0;
    end else begin
      stage1_valid <= pixel_vote;
      stage1_x <= pixel_x;
      stage1_y <= pixel_y;
      stage1_ack <= table_issue;
      stage1_read <= table_issue & ~table_write;
      stage1_bank <= table_address[0];
    end
  end

  // table output, whole and as the active bank
  always_ff @(posedge clk) begin
    table_word <= memory_out;
  end

  // the address has already chosen the bank where each bank has its own word
  if (TABLE_BANK_WORDS) begin : g_word_output
    assign offset_word = table_word;
    assign table_read_data = stage2_bank ? {16'd0, table_word[47:32]} : table_word[31:0];
  end else begin : g_half_output
    always_ff @(posedge clk) begin
      offset_word <= bank ? memory_out[32 +: 16*NUM_BINS] : memory_out[0 +: 16*NUM_BINS];
    end

    assign table_read_data = stage2_bank ? 32'(table_word[32 +: 16*NUM_BINS]) : 32'(table_word[0 +: 16*NUM_BINS]);
  end

  // P2 centers and window check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_x <= '0;
      stage2_y <= '0;
      stage2_ack <= 1'b0;
      stage2_read <= 1'b0;
      stage2_bank <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_x <= stage1_x;
      stage2_y <= stage1_y;
      stage2_ack <= stage1_ack;
      stage2_read <= stage1_read;
      stage2_bank <= stage1_bank;
    end
  end

  assign table_ack = stage2_ack;
  assign table_read_valid = stage2_read;

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    logic signed [7:0]  offset_x;
    logic signed [7:0]  offset_y;
    logic signed [11:0] center_x;
    logic signed [11:0] center_y;
    logic               inside_x;
    logic               inside_y;
    logic               inside_reach;

    assign offset_x = offset_word[16*bin +: 8];
    assign offset_y = offset_word[16*bin+8 +: 8];

    assign center_x = $signed({2'b00, stage2_x}) + 12'(offset_x);
    assign center_y = $signed({2'b00, stage2_y}) + 12'(offset_y);

    assign inside_x = ~center_x[11] & (center_x[10:0] <= {1'b0, width_m1});
    assign inside_y = ~center_y[11] & (center_y[10:0] <= {1'b0, height_m1});
    assign inside_reach = (offset_y >= -8'sd56) & (offset_y <= 8'sd56);

    assign vote_apply[bin] = stage2_valid & inside_x & inside_y & inside_reach;
    assign vote_drop[bin] = stage2_valid & ~(inside_x & inside_y & inside_reach);

    // word {row[3:0], col[6:2]}, byte col[1:0]
    assign vote_address[bin] = {center_y[6:3], center_x[9:5]};
    assign vote_lane[bin] = center_x[4:3];
  end

  assign busy = pixel_vote | stage1_valid | stage2_valid;
  assign table_busy = table_pending | stage1_ack | stage2_ack;

endmodule
