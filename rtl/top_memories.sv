module top_memories (
  input  logic        clk,
  input  logic        rst_n,

  // firmware window
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [3:0]  mem_select,
  input  logic [8:0]  mem_address,
  input  logic [31:0] mem_wdata,
  input  logic        list_count_write,
  input  logic [8:0]  list_count_wdata,

  // merger
  input  logic        det_valid,
  input  logic [31:0] det_data,
  input  logic        list_merger,
  input  logic        list_take,

  // matcher
  input  logic        list_rd,
  input  logic [7:0]  list_addr,
  input  logic        tri_rd,
  input  logic [8:0]  tri_addr,
  input  logic        crater_rd,
  input  logic [8:0]  crater_addr,
  output logic [31:0] list_dout,
  output logic [31:0] tri_lo_dout,
  output logic [31:0] tri_hi_dout,
  output logic [31:0] crater_dout,

  // clear sweep and bist
  input  logic        sweep_write,
  input  logic [8:0]  sweep_address,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,

  // read capture, list count and drops
  output logic [31:0] list_capture,
  output logic [31:0] tri_lo_capture,
  output logic [31:0] tri_hi_capture,
  output logic [31:0] crater_capture,
  output logic [8:0]  list_count,
  output logic        detection_dropped
);

  logic        list_men;
  logic        list_wen;
  logic        list_ren;
  logic [7:0]  list_address;
  logic [31:0] list_din;
  logic        tri_wen;
  logic        tri_lo_men;
  logic        tri_hi_men;
  logic [8:0]  tri_address;
  logic [31:0] tri_din;
  logic        crater_men;
  logic        crater_wen;
  logic        crater_ren;
  logic [8:0]  crater_address;
  logic [31:0] crater_din;
  logic        list_store;
  logic        list_drop;

  // detections from the merger
  assign list_store = det_valid & list_merger & !list_count[8];
  assign list_drop = det_valid & list_merger & list_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      detection_dropped <= 1'b0;
    end else begin
      detection_dropped <= list_drop;

      if (list_take | bist_clear) begin
        list_count <= '0;
      end else if (list_store) begin
        list_count <= list_count + 9'd1;
      end else if (list_count_write) begin
        list_count <= list_count_wdata;
      end
    end
  end

  // detection list owner
  always_comb begin
    list_men = 1'b0;
    list_wen = 1'b0;
    list_ren = 1'b0;
    list_address = mem_address[7:0];
    list_din = mem_wdata;

    if (sweep_write) begin
      list_men = !sweep_address[8];
      list_wen = 1'b1;
      list_address = sweep_address[7:0];
      list_din = '0;
    end else if (list_rd) begin
      list_men = 1'b1;
      list_ren = 1'b1;
      list_address = list_addr;
    end else if (list_store) begin
      list_men = 1'b1;
      list_wen = 1'b1;
      list_address = list_count[7:0];
      list_din = det_data;
    end else if (mem_request & mem_select[0]) begin
      list_men = 1'b1;
      list_wen = mem_write;
      list_ren = !mem_write;
    end
  end

  // triangle index owner, both halves addressed together
  always_comb begin
    tri_lo_men = 1'b0;
    tri_hi_men = 1'b0;
    tri_wen = 1'b0;
    tri_address = mem_address;
    tri_din = mem_wdata;

    if (sweep_write) begin
      tri_lo_men = 1'b1;
      tri_hi_men = 1'b1;
      tri_wen = 1'b1;
      tri_address = sweep_address;
      tri_din = '0;
    end else if (tri_rd) begin
      tri_lo_men = 1'b1;
      tri_hi_men = 1'b1;
      tri_address = tri_addr;
    end else if (mem_request & (mem_select[1] | mem_select[2])) begin
      tri_lo_men = mem_select[1];
      tri_hi_men = mem_select[2];
      tri_wen = mem_write;
    end
  end

  // crater table owner
  always_comb begin
    crater_men = 1'b0;
    crater_wen = 1'b0;
    crater_ren = 1'b0;
    crater_address = mem_address;
    crater_din = mem_wdata;

    if (sweep_write) begin
      crater_men = 1'b1;
      crater_wen = 1'b1;
      crater_address = sweep_address;
      crater_din = '0;
    end else if (crater_rd) begin
      crater_men = 1'b1;
      crater_ren = 1'b1;
      crater_address = crater_addr;
    end else if (mem_request & mem_select[3]) begin
      crater_men = 1'b1;
      crater_wen = mem_write;
      crater_ren = !mem_write;
    end
  end

  // macros
  cdm_sram_1p #(
    .WORDS(256),
    .WIDTH(32)
  ) u_list (
    .clk(clk),
    .men(list_men),
    .wen(list_wen),
    .ren(list_ren),
    .addr(list_address),
    .din(list_din),
    .bm('1),
    .dout(list_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_address[7:0]),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  cdm_sram_1p #(
    .WORDS(512),
    .WIDTH(32)
  ) u_tri_lo (
    .clk(clk),
    .men(tri_lo_men),
    .wen(tri_wen),
    .ren(!tri_wen),
    .addr(tri_address),
    .din(tri_din),
    .bm('1),
    .dout(tri_lo_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  cdm_sram_1p #(
    .WORDS(512),
    .WIDTH(32)
  ) u_tri_hi (
    .clk(clk),
    .men(tri_hi_men),
    .wen(tri_wen),
    .ren(!tri_wen),
    .addr(tri_address),
    .din(tri_din),
    .bm('1),
    .dout(tri_hi_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  cdm_sram_1p #(
    .WORDS(512),
    .WIDTH(32)
  ) u_crater (
    .clk(clk),
    .men(crater_men),
    .wen(crater_wen),
    .ren(crater_ren),
    .addr(crater_address),
    .din(crater_din),
    .bm('1),
    .dout(crater_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  // read capture with no logic in front
  always_ff @(posedge clk) begin
    list_capture <= list_dout;
    tri_lo_capture <= tri_lo_dout;
    tri_hi_capture <= tri_hi_dout;
    crater_capture <= crater_dout;
  end

endmodule
