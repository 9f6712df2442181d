module voter_accumulate (
  input  logic        clk,
  input  logic        rst_n,

  // vote from P2
  input  logic        vote_apply,
  input  logic [8:0]  vote_address,
  input  logic [1:0]  vote_lane,

  // retire reads on port A
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  // row clears and sweep on port B
  input  logic        clear_request,
  input  logic [8:0]  clear_address,

  // memory test ports
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_address,
  input  logic [31:0] bist_b_data,
  output logic [31:0] bist_b_read_data
);

  // P3 port A address
  logic        port_a_enable;
  logic [8:0]  port_a_address;
  logic        stage3_vote;
  logic [1:0]  stage3_lane;
  logic [10:0] stage3_key;
  logic        stage3_hit1;
  logic        stage3_hit2;
  logic        stage3_hit3;

  // P4 access
  logic [31:0] port_a_out;
  logic        stage4_vote;
  logic [10:0] stage4_key;
  logic        stage4_hit1;
  logic        stage4_hit2;
  logic        stage4_hit3;

  // P5 merge
  logic        stage5_vote;
  logic [10:0] stage5_key;
  logic        stage5_hit1;
  logic        stage5_forward;
  logic [7:0]  stage5_forward_count;
  logic [7:0]  memory_count;
  logic [7:0]  current_count;
  logic [7:0]  next_count;

  // P6 port B write
  logic        port_b_enable;
  logic [8:0]  port_b_address;
  logic [7:0]  port_b_count;
  logic [3:0]  port_b_lanes;
  logic        stage6_vote;
  logic [1:0]  stage6_lane;
  logic [7:0]  stage7_count;
  logic [31:0] port_b_out;

  assign stage3_key = {port_a_address, stage3_lane};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable <= 1'b0;
      port_a_address <= '0;
      stage3_vote <= 1'b0;
      stage3_lane <= '0;
    end else begin
      port_a_enable <= vote_apply | read_request;
      port_a_address <= read_request ? read_address : vote_address;
      stage3_vote <= vote_apply;
      stage3_lane <= vote_lane;
    end
  end

  // in-flight hits of the three older votes
  assign stage3_hit1 = stage4_vote & (stage3_key == stage4_key);
  assign stage3_hit2 = stage5_vote & (stage3_key == stage5_key);
  assign stage3_hit3 = stage6_vote & (stage3_key == {port_b_address, stage6_lane});

  cdm_sram_2p u_memory (
    .clk(clk),
    .a_men(port_a_enable),
    .a_wen(1'b0),
    .a_ren(port_a_enable),
    .a_addr(port_a_address),
    .a_din('0),
    .a_bm('0),
    .a_dout(port_a_out),
    .b_men(port_b_enable),
    .b_wen(port_b_enable),
    .b_ren(1'b0),
    .b_addr(port_b_address),
    .b_din({4{port_b_count}}),
    .b_bm({{8{port_b_lanes[3]}}, {8{port_b_lanes[2]}}, {8{port_b_lanes[1]}}, {8{port_b_lanes[0]}}}),
    .b_dout(port_b_out),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_address),
    .bist_a_din(bist_a_data),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_address),
    .bist_b_din(bist_b_data)
  );

  // macro outputs captured with no logic in front
  always_ff @(posedge clk) begin
    read_data <= port_a_out;
    bist_b_read_data <= port_b_out;
  end

  // P4 selects the older forwarded count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_vote <= 1'b0;
      stage4_key <= '0;
      stage4_hit1 <= 1'b0;
      stage4_hit2 <= 1'b0;
      stage4_hit3 <= 1'b0;
    end else begin
      stage4_vote <= stage3_vote;
      stage4_key <= stage3_key;
      stage4_hit1 <= stage3_hit1;
      stage4_hit2 <= stage3_hit2;
      stage4_hit3 <= stage3_hit3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_vote <= 1'b0;
      stage5_key <= '0;
      stage5_hit1 <= 1'b0;
      stage5_forward <= 1'b0;
      stage5_forward_count <= '0;
    end else begin
      stage5_vote <= stage4_vote;
      stage5_key <= stage4_key;
      stage5_hit1 <= stage4_hit1;
      stage5_forward <= stage4_hit2 | stage4_hit3;
      stage5_forward_count <= stage4_hit2 ? port_b_count : stage7_count;
    end
  end

  // P5 merge and saturating increment
  assign memory_count = read_data[8*stage5_key[1:0] +: 8];

  always_comb begin
    current_count = memory_count;
    if (stage5_forward) begin
      current_count = stage5_forward_count;
    end
    if (stage5_hit1) begin
      current_count = port_b_count;
    end
  end

  assign next_count = (&current_count) ? current_count : current_count + 8'd1;

  // P6 byte write, or a word clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_enable <= 1'b0;
      port_b_address <= '0;
      port_b_count <= '0;
      port_b_lanes <= '0;
      stage6_vote <= 1'b0;
      stage6_lane <= '0;
      stage7_count <= '0;
    end else begin
      port_b_enable <= stage5_vote | clear_request;
      port_b_address <= clear_request ? clear_address : stage5_key[10:2];
      port_b_count <= clear_request ? 8'd0 : next_count;
      port_b_lanes <= clear_request ? 4'b1111 : 4'b0001 << stage5_key[1:0];
      stage6_vote <= stage5_vote;
      stage6_lane <= stage5_key[1:0];
      stage7_count <= port_b_count;
    end
  end

endmodule
