module top_registers
  import cdm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // handshake with the apb slave
  input  logic                         request,
  input  logic [13:0]                  hold_address,
  input  logic                         hold_write,
  input  logic [31:0]                  hold_wdata,
  output logic                         ack,
  output logic [31:0]                  response_rdata,
  output logic                         response_error,
  output logic                         pixel_alive,

  // settings
  output logic                         ctrl_enable,
  output logic                         ctrl_bank,
  output logic [9:0]                   width_m1,
  output logic [9:0]                   height_m1,
  output logic [7:0]                   threshold,
  output logic [7:0]                   tolerance_ratio,
  output logic [7:0]                   tolerance_angle,

  // status
  input  logic                         frame_open,
  input  logic                         flushing,
  input  logic                         list_merger,
  input  logic                         bist_busy,
  input  logic                         clear_busy,

  // events
  input  logic                         frame_done,
  input  logic                         frame_overrun,
  input  logic                         truncated,
  input  logic                         line_error,
  input  logic                         list_full,
  input  logic                         bist_finished,
  input  logic                         list_take,

  // read-only values
  input  logic [31:0]                  vote_count,
  input  logic [31:0]                  drop_count,
  input  logic [31:0]                  match_count,
  input  logic [31:0]                  bist_status,
  input  logic [8:0]                   list_count,

  // matcher control
  output logic                         match_start,
  output logic                         match_abort,
  input  logic                         matcher_busy,
  input  logic                         matcher_done,
  input  logic                         matcher_record,
  input  logic                         credit_return,
  output logic                         matcher_clock_enable,
  output logic                         bist_command,
  output logic                         bist_active,

  // list count written by firmware
  output logic                         list_count_write,
  output logic [8:0]                   list_count_wdata,

  // memory windows
  output logic                         mem_request,
  output logic                         mem_write,
  output logic [3:0]                   mem_select,
  output logic [8:0]                   mem_address,
  output logic [31:0]                  mem_wdata,
  input  logic [31:0]                  list_capture,
  input  logic [31:0]                  tri_lo_capture,
  input  logic [31:0]                  tri_hi_capture,
  input  logic [31:0]                  crater_capture,

  // offset tables
  output logic [3:0]                   tbl_req,
  output logic                         tbl_write,
  output logic [TABLE_PORT_ADDR_W-1:0] tbl_addr,
  output logic [31:0]                  tbl_wdata,
  output logic [1:0]                   tbl_select,
  input  logic                         tbl_ack,
  input  logic [31:0]                  tbl_rdata,

  output logic                         irq
);

  // a catalog's radius classes are in the bin scale of its build
  localparam logic [31:0] ID_VALUE = (NUM_BINS == 3) ? 32'h43444D33 : (NUM_BINS == 1) ? 32'h43444D34 : 32'h43444D32;

  // table window from 0x1000, a quarter for each partition
  localparam int TABLE_LOW = TABLE_PORT_ADDR_W + 2;
  localparam logic [13-TABLE_LOW:0] TABLE_BASE = (14 - TABLE_LOW)'(1 << (10 - TABLE_LOW));

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_FRAME_SIZE = 4'd2;
  localparam logic [3:0] REG_THRESHOLD = 4'd3;
  localparam logic [3:0] REG_TOLERANCE = 4'd4;
  localparam logic [3:0] REG_COMMAND = 4'd5;
  localparam logic [3:0] REG_STATUS = 4'd6;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd8;
  localparam logic [3:0] REG_LIST_COUNT = 4'd9;
  localparam logic [3:0] REG_VOTE_COUNT = 4'd10;
  localparam logic [3:0] REG_DROP_COUNT = 4'd11;
  localparam logic [3:0] REG_MATCH_COUNT = 4'd12;
  localparam logic [3:0] REG_BIST_STATUS = 4'd13;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_MEMORY = 2'd1;
  localparam logic [1:0] STATE_TABLE = 2'd2;
  localparam logic [1:0] STATE_ACKED = 2'd3;

  logic        request_sync;
  logic [1:0]  state;
  logic [1:0]  wait_count;
  logic        withdrawn;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic        busy_delayed;
  logic        busy_delayed2;

  logic        decode;
  logic [3:0]  index;
  logic        register_hit;
  logic        table_hit;
  logic        list_hit;
  logic        tri_lo_hit;
  logic        tri_hi_hit;
  logic        crater_hit;
  logic        memory_hit;
  logic        read_only;
  logic        match_running;
  logic        list_owned;
  logic        catalog_owned;
  logic        memories_owned;
  logic        command_error;
  logic        list_count_error;
  logic        error;
  logic        register_write;
  logic        command_write;
  logic        start_command;
  logic        abort_command;
  logic        overrun_abort;
  logic        auto_start;
  logic        bist_request;
  logic        complete;
  logic [7:0]  irq_set;
  logic [7:0]  irq_clear;
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;

  cdm_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // address decode
  assign decode = (state == STATE_IDLE) & request_sync;
  assign index = hold_address[3:0];
  assign register_hit = (hold_address[13:4] == 10'd0) & (index <= REG_BIST_STATUS);
  assign table_hit = hold_address[13:TABLE_LOW] == TABLE_BASE;
  assign list_hit = hold_address[13:8] == 6'b001000;
  assign tri_lo_hit = hold_address[13:9] == 5'b01000;
  assign tri_hi_hit = hold_address[13:9] == 5'b01001;
  assign crater_hit = hold_address[13:9] == 5'b01010;
  assign memory_hit = list_hit | tri_lo_hit | tri_hi_hit | crater_hit;

  assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_VOTE_COUNT) | (index == REG_DROP_COUNT) | (index == REG_MATCH_COUNT) | (index == REG_BIST_STATUS);

  // ownership
  // the automatic start owns the list and the catalog from the cycle after the flush ends, while it is still in its register
  assign match_running = auto_start | match_start | matcher_busy;
  assign memories_owned = bist_busy | clear_busy;
  assign list_owned = list_merger | match_running | memories_owned;
  assign catalog_owned = match_running | memories_owned;

  assign command_error = (hold_wdata[0] & (match_running | list_merger | memories_owned)) | (hold_wdata[2] & memories_owned);
  assign list_count_error = (hold_wdata > 32'd256) | list_owned;

  // transfers that end with an error
  always_comb begin
    error = 1'b0;

    if (!(register_hit | table_hit | memory_hit)) begin
      error = 1'b1;
    end

    if (register_hit & hold_write & read_only) begin
      error = 1'b1;
    end

    if (register_hit & hold_write & (index == REG_COMMAND) & command_error) begin
      error = 1'b1;
    end

    if (register_hit & hold_write & (index == REG_LIST_COUNT) & list_count_error) begin
      error = 1'b1;
    end

    if (table_hit & memories_owned) begin
      error = 1'b1;
    end

    if (list_hit & list_owned) begin
      error = 1'b1;
    end

    if ((tri_lo_hit | tri_hi_hit | crater_hit) & catalog_owned) begin
      error = 1'b1;
    end
  end

  assign register_write = decode & register_hit & hold_write & !error;
  assign command_write = register_write & (index == REG_COMMAND);

  // register read data
  always_comb begin
    case (index)
      REG_ID: register_rdata = ID_VALUE;
      REG_CTRL: register_rdata = {30'd0, ctrl_bank, ctrl_enable};
      REG_FRAME_SIZE: register_rdata = {6'd0, height_m1, 6'd0, width_m1};
      REG_THRESHOLD: register_rdata = {24'd0, threshold};
      REG_TOLERANCE: register_rdata = {16'd0, tolerance_angle, tolerance_ratio};
      REG_STATUS: register_rdata = {26'd0, list_merger, clear_busy, bist_busy, match_running, flushing, frame_open};
      REG_IRQ_STATUS: register_rdata = {24'd0, irq_status};
      REG_IRQ_ENABLE: register_rdata = {24'd0, irq_enable};
      REG_LIST_COUNT: register_rdata = {23'd0, list_count};
      REG_VOTE_COUNT: register_rdata = vote_count;
      REG_DROP_COUNT: register_rdata = drop_count;
      REG_MATCH_COUNT: register_rdata = match_count;
      REG_BIST_STATUS: register_rdata = bist_status;
      default: register_rdata = '0;
    endcase
  end

  always_comb begin
    case (mem_select)
      4'b0001: memory_rdata = list_capture;
      4'b0010: memory_rdata = tri_lo_capture;
      4'b0100: memory_rdata = tri_hi_capture;
      default: memory_rdata = crater_capture;
    endcase
  end

  // transfer sequence
  assign complete = ((state == STATE_MEMORY) & (wait_count == 2'd0)) | ((state == STATE_TABLE) & tbl_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      withdrawn <= 1'b0;
      ack <= 1'b0;
      pixel_alive <= 1'b0;
    end else begin
      pixel_alive <= 1'b1;

      if (decode) begin
        if (!error & memory_hit) begin
          state <= STATE_MEMORY;
          wait_count <= 2'd2;
        end else if (!error & table_hit) begin
          state <= STATE_TABLE;
        end else begin
          state <= STATE_ACKED;
          ack <= 1'b1;
        end
      end

      if ((state == STATE_MEMORY) & (wait_count != 2'd0)) begin
        wait_count <= wait_count - 2'd1;
      end

      // a request withdrawn by an apb reset ends without an acknowledge
      if (((state == STATE_MEMORY) | (state == STATE_TABLE)) & !request_sync) begin
        withdrawn <= 1'b1;
      end

      if (complete) begin
        if (withdrawn | !request_sync) begin
          state <= STATE_IDLE;
          withdrawn <= 1'b0;
        end else begin
          state <= STATE_ACKED;
          ack <= 1'b1;
        end
      end

      if ((state == STATE_ACKED) & !request_sync) begin
        state <= STATE_IDLE;
        ack <= 1'b0;
      end
    end
  end

  // response, stable while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (decode) begin
      response_error <= error;
      response_rdata <= (error | hold_write) ? 32'd0 : register_rdata;
    end

    if ((state == STATE_MEMORY) & (wait_count == 2'd0)) begin
      response_rdata <= mem_write ? 32'd0 : memory_rdata;
    end

    if ((state == STATE_TABLE) & tbl_ack) begin
      response_rdata <= tbl_write ? 32'd0 : tbl_rdata;
    end
  end

  // memory window access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
      mem_write <= 1'b0;
      mem_select <= '0;
    end else begin
      mem_request <= decode & memory_hit & !error;

      if (decode & memory_hit) begin
        mem_write <= hold_write;
        mem_select <= {crater_hit, tri_hi_hit, tri_lo_hit, list_hit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode & memory_hit) begin
      mem_address <= list_hit ? {1'b0, hold_address[7:0]} : hold_address[8:0];
      mem_wdata <= hold_wdata;
    end
  end

  // offset table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= '0;
      tbl_write <= 1'b0;
      tbl_select <= '0;
    end else begin
      tbl_req <= '0;

      if (decode & table_hit & !error) begin
        tbl_req[hold_address[TABLE_PORT_ADDR_W +: 2]] <= 1'b1;
        tbl_write <= hold_write;
        tbl_select <= hold_address[TABLE_PORT_ADDR_W +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode & table_hit) begin
      tbl_addr <= hold_address[TABLE_PORT_ADDR_W-1:0];
      tbl_wdata <= hold_wdata;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bank <= 1'b0;
      width_m1 <= 10'h3FF;
      height_m1 <= 10'h3FF;
      threshold <= 8'h10;
      tolerance_ratio <= 8'h08;
      tolerance_angle <= 8'h08;
      irq_enable <= '0;
    end else if (register_write) begin
      case (index)
        REG_CTRL: begin
          ctrl_enable <= hold_wdata[0];
          ctrl_bank <= hold_wdata[1];
        end
        REG_FRAME_SIZE: begin
          width_m1 <= hold_wdata[9:0];
          height_m1 <= hold_wdata[25:16];
        end
        REG_THRESHOLD: begin
          threshold <= hold_wdata[7:0];
        end
        REG_TOLERANCE: begin
          tolerance_ratio <= hold_wdata[7:0];
          tolerance_angle <= hold_wdata[15:8];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= hold_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign list_count_write = register_write & (index == REG_LIST_COUNT);
  assign list_count_wdata = hold_wdata[8:0];

  // matcher and bist commands
  assign start_command = command_write & hold_wdata[0] & !hold_wdata[2];
  assign abort_command = command_write & (hold_wdata[1] | hold_wdata[2]) & match_running;
  assign overrun_abort = list_take & match_running;
  assign auto_start = frame_done & ctrl_enable;
  assign bist_request = command_write & hold_wdata[2];

  // BIST owns the frame from the cycle in which its command is decoded
  assign bist_active = bist_request | bist_command | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_start <= 1'b0;
      match_abort <= 1'b0;
      bist_command <= 1'b0;
      busy_delayed <= 1'b0;
      busy_delayed2 <= 1'b0;
    end else begin
      match_start <= start_command | auto_start;
      match_abort <= abort_command | overrun_abort;
      bist_command <= bist_request;
      busy_delayed <= matcher_busy;
      busy_delayed2 <= busy_delayed;
    end
  end

  // the matcher clock runs in reset and two cycles past busy, so its flops take their reset values and its last pulses end
  assign matcher_clock_enable = !rst_n | match_start | match_abort | matcher_busy | busy_delayed | busy_delayed2 | matcher_done | matcher_record | credit_return;

  // interrupts
  assign irq_set = {line_error, bist_finished, list_full, truncated, overrun_abort, frame_overrun, matcher_done, frame_done};
  assign irq_clear = (register_write & (index == REG_IRQ_STATUS)) ? hold_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
