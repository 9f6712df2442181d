`timescale 1ns/1ps

module cdm_top_tb;

  import cdm_pkg::*;
  import cdm_model_pkg::*;
  import top_scene_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_SIZE = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_TOLERANCE = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0020;
  localparam logic [15:0] ADDR_LIST_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_VOTE_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_MATCH_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0034;
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [15:0] LIST_BASE = 16'h2000;
  localparam logic [15:0] TRI_LO_BASE = 16'h4000;
  localparam logic [15:0] TRI_HI_BASE = 16'h4800;
  localparam logic [15:0] CRATER_BASE = 16'h5000;

  // register fields
  localparam logic [31:0] IRQ_FRAME_DONE = 32'h01;
  localparam logic [31:0] IRQ_MATCH_DONE = 32'h02;
  localparam logic [31:0] IRQ_FRAME_OVERRUN = 32'h04;
  localparam logic [31:0] IRQ_MATCH_OVERRUN = 32'h08;
  localparam logic [31:0] IRQ_TRUNCATED = 32'h10;
  localparam logic [31:0] IRQ_LIST_FULL = 32'h20;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h40;
  localparam logic [31:0] IRQ_LINE_ERROR = 32'h80;
  localparam logic [31:0] STATUS_FRAME_OPEN = 32'h01;
  localparam logic [31:0] STATUS_FLUSH = 32'h02;
  localparam logic [31:0] STATUS_MATCH_BUSY = 32'h04;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h08;
  localparam logic [31:0] STATUS_CLEAR_BUSY = 32'h10;
  localparam logic [31:0] STATUS_LIST_MERGER = 32'h20;
  localparam logic [31:0] COMMAND_MATCH_START = 32'h1;
  localparam logic [31:0] COMMAND_MATCH_ABORT = 32'h2;
  localparam logic [31:0] COMMAND_BIST_START = 32'h4;
  localparam logic [31:0] ID_VALUE = CATALOG_ID;

  // the table window takes a half-word address bit at three bins
  localparam logic [15:0] TABLE_END = NUM_BINS == 3 ? 16'h1FFC : 16'h17FC;

  // bench limits
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.7;
  localparam int APB_TIMEOUT = 4000;
  localparam int PIX_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 512;
  localparam int LINE_BLANK = 128;

  // clock timing
  real pix_period = 8.695;
  real drive_delay = 1.0;
  longint pix_cycle = 0;

  `include "cdm_top_ports.svh"

  // run state
  string test_name;
  string run_tests[$];
  bit started;
  int seed;
  int errors = 0;
  longint watchdog_cycles = 2000000;
  bit outputs_known = 0;
  bit finishing = 0;

  // design state as written
  cdm_frame_model frame_model;
  cdm_match_model match_model;
  top_table tables[2];
  logic [31:0] table_shadow[NUM_PARTS][DIRECTIONS][2][TABLE_HALVES];
  logic [31:0] tri_lo_shadow[CATALOG_WORDS];
  logic [31:0] tri_hi_shadow[CATALOG_WORDS];
  logic [31:0] crater_shadow[CATALOG_WORDS];
  int frame_width = 1024;
  int frame_height = 1024;
  int frame_threshold = 16;
  int frame_bank = 0;
  int tolerance_ratio = 8;
  int tolerance_angle = 8;
  longint last_pixel_cycle = 0;
  real last_pixel_time = 0.0;

  // east port state
  typedef enum int {
    READY_RANDOM,
    READY_LOW,
    READY_HIGH
  } ready_mode_t;
  ready_mode_t ready_mode = READY_RANDOM;
  logic [31:0] records_seen[$];
  longint record_cycles[$];
  logic east_valid;
  logic east_ready;
  logic [31:0] east_data;
  bit east_stalled = 0;
  logic [31:0] east_stalled_data;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    string name;
  } register_t;

  bit apb_busy = 0;
  int current_line = -1;
  bit traffic_started = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  function automatic void forget_records();
    records_seen.delete();
    record_cycles.delete();
  endfunction

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // clocks, held low while stopped; a started clock rises after its low phase
  bit pix_stopped = 0;
  bit apb_stopped = 0;

  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", pix_period)) begin
      pix_period = 8.695;
    end
    high_time = $floor(pix_period * 500.0) / 1000.0;
    drive_delay = pix_period / 8.0;
    forever begin
      #(pix_period - high_time);
      if (pix_stopped) begin
        wait (!pix_stopped);
        #(pix_period - high_time);
      end
      clk_pix = 1'b1;
      pix_cycle++;
      #(high_time);
      clk_pix = 1'b0;
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      if (apb_stopped) begin
        wait (!apb_stopped);
        #(APB_PERIOD / 2.0);
      end
      clk_apb = 1'b1;
      #(APB_PERIOD / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // east port sampled between edges
  always @(negedge clk_pix) begin
    if (east_stalled && rst_pix_n && match_valid === 1'b1 && match_data !== east_stalled_data) begin
      fail("match_data changed while the record was stalled");
    end
    if (east_stalled && rst_pix_n && match_valid !== 1'b1) begin
      fail("match_valid fell before the record was taken");
    end
    east_valid = match_valid;
    east_ready = match_ready;
    east_data = match_data;
    if (outputs_known && rst_pix_n && ($isunknown(match_valid) || $isunknown(match_irq))) begin
      fail("match_valid or match_irq unknown");
    end
    if (outputs_known && rst_pix_n && match_valid === 1'b1 && $isunknown(match_data)) begin
      fail("match_data unknown while valid");
    end
    if (!rst_pix_n && match_valid !== 1'b0 && outputs_known) begin
      fail("match_valid high during the pixel reset");
    end
  end

  always @(posedge clk_pix) begin
    east_stalled = 0;
    if (rst_pix_n && east_valid === 1'b1 && east_ready) begin
      records_seen.push_back(east_data);
      record_cycles.push_back(pix_cycle);
    end else if (rst_pix_n && east_valid === 1'b1) begin
      east_stalled = 1;
      east_stalled_data = east_data;
    end
    #(drive_delay);
    case (ready_mode)
      READY_LOW: match_ready = 1'b0;
      READY_HIGH: match_ready = 1'b1;
      default: match_ready = ($urandom_range(3) != 0);
    endcase
  end

  // apb outputs in reset
  always @(negedge clk_apb) begin
    if (!rst_apb_n && outputs_known && apb_pready !== 1'b0) begin
      fail("apb_pready not low during the apb reset");
    end
    if (rst_apb_n && outputs_known && $isunknown(apb_pready)) begin
      fail("apb_pready unknown");
    end
  end

  // watchdog
  initial begin
    #1;
    wait (pix_cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d pixel cycles", pix_cycle));
    finish_run();
  end

  task automatic finish_run();
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // inputs change an eighth of a period after the edge, because a change at the edge
  // itself races with the design's flops in some simulators
  task automatic pix_edge_wait();
    @(posedge clk_pix);
    #(drive_delay);
  endtask

  task automatic apb_edge();
    @(posedge clk_apb);
    #(drive_delay);
  endtask

  task automatic pix_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) begin
      @(posedge clk_apb);
    end
  endtask

  // apb master, one serving process
  bit apb_request = 0;
  bit apb_done = 0;
  bit request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit response_error;
  bit response_aborted;

  initial begin
    int waited;
    forever begin
      wait (apb_request);
      response_aborted = 0;
      response_error = 0;
      response_rdata = 'x;
      while (!rst_apb_n) begin
        @(posedge clk_apb);
      end
      apb_edge();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_wdata;
      apb_edge();
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge clk_apb or negedge rst_apb_n);
        if (!rst_apb_n) begin
          response_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("apb transfer to 0x%04h never ended", request_addr));
          response_aborted = 1;
          break;
        end
      end

      // the master shares the apb reset
      if (response_aborted) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end else begin
        response_rdata = apb_prdata;
        response_error = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!request_write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("apb response unknown at 0x%04h", request_addr));
        end
        apb_edge();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_request = 0;
      apb_done = 1;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    while (apb_busy) begin
      @(posedge clk_apb);
    end
    apb_busy = 1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_done = 0;
    apb_request = 1;
    wait (apb_done);
    rdata = response_rdata;
    error = response_error;
    aborted = response_aborted;
    apb_busy = 0;
  endtask

  task automatic apb_write_status(input logic [15:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, addr, data, unused, error, aborted);
  endtask

  task automatic apb_read_status(input logic [15:0] addr, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, addr, 32'd0, data, error, aborted);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_write_status(addr, data, error);
    if (error != expect_error) begin
      fail($sformatf("write 0x%08h to 0x%04h ended with pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_read_status(addr, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of 0x%04h ended with pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
    end
  endtask

  // poll IRQ_STATUS
  task automatic wait_irq(input logic [31:0] mask, input int limit_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = pix_cycle;
    forever begin
      read_reg(ADDR_IRQ_STATUS, data);
      if ((data & mask) == mask) begin
        break;
      end
      if (pix_cycle - start > limit_cycles) begin
        fail($sformatf("%s not seen in IRQ_STATUS (0x%02h) after %0d cycles", what, data, limit_cycles));
        break;
      end
      pix_wait(24);
    end
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit_cycles, input string what);
    logic [31:0] data;
    bit error;
    longint start;
    start = pix_cycle;
    forever begin
      apb_read_status(ADDR_STATUS, data, error);
      if (!error && (data & mask) == 0) begin
        break;
      end
      if (pix_cycle - start > limit_cycles) begin
        fail($sformatf("%s still busy in STATUS (0x%02h) after %0d cycles", what, data, limit_cycles));
        break;
      end
      pix_wait(16);
    end
  endtask

  // state after reset
  function automatic void forget_design_state();
    forget_memories();
    frame_width = 1024;
    frame_height = 1024;
    frame_threshold = 16;
    frame_bank = 0;
    tolerance_ratio = 8;
    tolerance_angle = 8;
  endfunction

  task automatic wait_sweep_end();
    wait_status_clear(STATUS_CLEAR_BUSY | STATUS_BIST_BUSY, 20000, "clear sweep");
  endtask

  task automatic reset_both_at_start();
    rst_pix_n = 1'b0;
    rst_apb_n = 1'b0;
    pix_wait(PIX_RESET_CYCLES + 4);
    #(pix_period * 0.31);
    rst_pix_n = 1'b1;
    @(posedge clk_apb);
    #(7.3);
    rst_apb_n = 1'b1;
    outputs_known = 1;
    forget_design_state();
    wait_sweep_end();
  endtask

  // one pixel cycle
  task automatic drive_pixel(bit valid, bit edge_flag, int dir, bit sol, bit eol, bit sof, bit eof);
    pix_edge_wait();
    pix_valid = valid;
    pix_edge = valid ? edge_flag : 1'($urandom_range(1));
    pix_dir = valid ? 6'(dir) : 6'($urandom_range(63));
    pix_sol = sol;
    pix_eol = eol;
    pix_sof = sof;
    pix_eof = eof;
    if (valid) begin
      last_pixel_cycle = pix_cycle;
      last_pixel_time = $realtime;
    end
  endtask

  task automatic idle_pixels(int cycles);
    repeat (cycles) begin
      drive_pixel(0, 0, 0, 0, 0, 0, 0);
    end
  endtask

  task automatic wait_gap(longint since_cycle, int gap);
    while (pix_cycle + 1 - since_cycle < gap) begin
      idle_pixels(1);
    end
  endtask

  // line sender
  bit line_request = 0;
  bit line_done = 0;
  top_image line_image;
  int line_y;
  int line_pixels;
  bit line_sof;
  bit line_eof;
  cdm_frame_model line_model;

  initial begin
    bit edge_flag;
    int dir;
    forever begin
      wait (line_request);
      current_line = line_y;
      for (int x = 0; x < line_pixels; x++) begin
        edge_flag = line_image.is_edge(x, line_y);
        dir = edge_flag ? line_image.direction(x, line_y) : $urandom_range(63);
        drive_pixel(1, edge_flag, dir, x == 0, x == line_pixels - 1, line_sof && x == 0, line_eof && x == line_pixels - 1);
        if (line_model != null) begin
          line_model.add_pixel(x, line_y, edge_flag, dir);
        end
      end
      line_request = 0;
      line_done = 1;
    end
  end

  task automatic send_line(top_image image, int y, int pixels, bit sof, bit eof, cdm_frame_model model);
    line_image = image;
    line_y = y;
    line_pixels = pixels;
    line_sof = sof;
    line_eof = eof;
    line_model = model;
    line_done = 0;
    line_request = 1;
    wait (line_done);
  endtask

  // lines with blanking
  task automatic send_lines(top_image image, int first_line, int last_line, int pixels, bit sof_first, bit eof_last,
                            cdm_frame_model model, int short_after = -1, int short_blank = LINE_BLANK);
    for (int y = first_line; y <= last_line; y++) begin
      send_line(image, y, pixels, sof_first && y == first_line, eof_last && y == last_line, model);
      idle_pixels(y == short_after ? short_blank : LINE_BLANK);
    end
  endtask

  // next frame settings
  task automatic program_frame(int width, int height, int threshold, int bank, bit enable = 1);
    write_reg(ADDR_FRAME_SIZE, {6'd0, 10'(height - 1), 6'd0, 10'(width - 1)});
    write_reg(ADDR_THRESHOLD, 32'(threshold));
    write_reg(ADDR_CTRL, {30'd0, 1'(bank), enable});
    frame_width = width;
    frame_height = height;
    frame_threshold = threshold;
    frame_bank = bank;
  endtask

  function automatic void model_frame_start();
    frame_model.configure(frame_width, frame_height, frame_threshold, frame_bank);
    frame_model.start_frame();
  endfunction

  task automatic start_frame_check();
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    model_frame_start();
    forget_records();
  endtask

  task automatic send_frame(top_image image, cdm_frame_model model);
    wait_gap(last_pixel_cycle, 1024);
    send_lines(image, 0, image.height - 1, image.width, 1, 1, model);
  endtask

  task automatic set_tolerance(int ratio, int angle);
    write_reg(ADDR_TOLERANCE, {16'd0, 8'(angle), 8'(ratio)});
    tolerance_ratio = ratio;
    tolerance_angle = angle;
  endtask

  function automatic logic [15:0] table_addr(int part, int dir, int bank, int half = 0);
    if (NUM_BINS == 3) begin
      return TABLE_BASE | 16'(part << 10) | 16'(dir << 4) | 16'(bank << 3) | 16'(half << 2);
    end
    return TABLE_BASE | 16'(part << 9) | 16'(dir << 3) | 16'(bank << 2);
  endfunction

  // table load, changed words only
  task automatic load_table(top_table source, int bank);
    logic [31:0] word;
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int dir = 0; dir < DIRECTIONS; dir++) begin
        for (int half = 0; half < TABLE_HALVES; half++) begin
          word = source.word(part, dir, half);
          frame_model.set_table_word(part, dir, bank, word, half);
          if (word !== table_shadow[part][dir][bank][half]) begin
            write_reg(table_addr(part, dir, bank, half), word);
            table_shadow[part][dir][bank][half] = word;
          end
        end
      end
    end
  endtask

  task automatic load_catalog();
    for (int slot = 0; slot < CATALOG_WORDS; slot++) begin
      if (match_model.tri_lo[slot] !== tri_lo_shadow[slot]) begin
        write_reg(TRI_LO_BASE + 16'(4 * slot), match_model.tri_lo[slot]);
        tri_lo_shadow[slot] = match_model.tri_lo[slot];
      end
      if (match_model.tri_hi[slot] !== tri_hi_shadow[slot]) begin
        write_reg(TRI_HI_BASE + 16'(4 * slot), match_model.tri_hi[slot]);
        tri_hi_shadow[slot] = match_model.tri_hi[slot];
      end
      if (match_model.crater[slot] !== crater_shadow[slot]) begin
        write_reg(CRATER_BASE + 16'(4 * slot), match_model.crater[slot]);
        crater_shadow[slot] = match_model.crater[slot];
      end
    end
  endtask

  task automatic load_list(logic [31:0] list[$]);
    foreach (list[index]) begin
      write_reg(LIST_BASE + 16'(4 * index), list[index]);
    end
    write_reg(ADDR_LIST_COUNT, 32'(list.size()));
  endtask

  // catalog from a list
  function automatic int catalog_from_list(logic [31:0] list[$], int first_crater = 0);
    int n1;
    int n2;
    int fr;
    int fa;
    int inserted;
    inserted = 0;
    foreach (list[index]) begin
      match_model.set_crater(first_crater + index, bin_of(list[index]));
    end
    foreach (list[index]) begin
      match_model.triangle(list, list.size(), index, n1, n2, fr, fa);
      if (match_model.insert_triangle(match_model.triangle_key(fr, fa), first_crater + index, first_crater + n1, first_crater + n2, fr, fa)) begin
        inserted++;
      end
    end
    return inserted;
  endfunction

  function automatic void truth_list(top_image image, ref logic [31:0] list[$]);
    list.delete();
    foreach (image.craters[index]) begin
      list.push_back(entry_at(round_real(image.craters[index].center_x), round_real(image.craters[index].center_y),
                              image.craters[index].bin, 0));
    end
  endfunction

  // east port drain
  task automatic drain_east();
    int quiet;
    longint start;
    quiet = 0;
    start = pix_cycle;
    while (quiet < 48) begin
      @(posedge clk_pix);
      quiet = match_valid === 1'b1 ? 0 : quiet + 1;
      if (pix_cycle - start > 200000) begin
        fail("east port never drained");
        break;
      end
    end
  endtask

  // list against the model
  task automatic check_list(cdm_frame_model model, output logic [31:0] list[$]);
    logic [31:0] count;
    logic [31:0] entry;
    int expected_count;
    int shown;
    read_reg(ADDR_LIST_COUNT, count);
    expected_count = model.list_entries();
    expect_equal(count, expected_count, "LIST_COUNT");
    list.delete();
    shown = 0;
    for (int index = 0; index < expected_count; index++) begin
      read_reg(LIST_BASE + 16'(4 * index), entry);
      list.push_back(entry);
      if (entry !== model.detections[index]) begin
        shown++;
        if (shown <= 8) begin
          fail($sformatf("list entry %0d is 0x%08h (row %0d col %0d bin %0d count %0d), model 0x%08h (row %0d col %0d bin %0d count %0d)",
                         index, entry, entry[31:25], entry[24:18], bin_of(entry), entry[7:0], model.detections[index],
                         model.detections[index][31:25], model.detections[index][24:18],
                         bin_of(model.detections[index]), model.detections[index][7:0]));
        end else begin
          errors++;
        end
      end
    end
  endtask

  task automatic check_counters(cdm_frame_model model);
    check_reg(ADDR_VOTE_COUNT, 32'hFFFF_FFFF, model.votes_applied, "VOTE_COUNT");
    check_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF, {16'(saturate16(model.detections_dropped())), 16'(saturate16(model.votes_dropped))},
              "DROP_COUNT");
  endtask

  task automatic check_records(logic [31:0] list[$], int count, int first = 0);
    logic [31:0] expected[$];
    int shown;
    match_model.run(list, count, tolerance_ratio, tolerance_angle, expected);
    if (records_seen.size() != expected.size()) begin
      fail($sformatf("%0d match records seen, model gives %0d", records_seen.size(), expected.size()));
    end
    shown = 0;
    for (int index = 0; index < expected.size() && index < records_seen.size(); index++) begin
      if (records_seen[index] !== expected[index] && shown < 6) begin
        shown++;
        fail($sformatf("match record %0d is 0x%08h, model 0x%08h", index, records_seen[index], expected[index]));
      end
    end
`ifndef CDM_MATCH_RULES_1_0

    // one record per detection, in detection order
    for (int index = 1; index < records_seen.size(); index++) begin
      if (records_seen[index][31:24] <= records_seen[index - 1][31:24]) begin
        fail($sformatf("match record %0d of detection %0d follows one of detection %0d", index, records_seen[index][31:24],
                       records_seen[index - 1][31:24]));
        break;
      end
    end
`endif
    check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT");
  endtask

  task automatic check_frame(input logic [31:0] irq, input string what, output logic [31:0] list[$]);
    drain_east();
    check_list(frame_model, list);
    check_counters(frame_model);
    check_records(list, list.size());
    check_reg(ADDR_IRQ_STATUS, 32'hFF, irq, {"IRQ_STATUS after ", what});
  endtask

  // whole checked frame
  task automatic checked_frame(top_image image, int gap, output logic [31:0] list[$], input logic [31:0] extra_irq = 0);
    logic [31:0] expected_irq;
    start_frame_check();
    wait_gap(last_pixel_cycle, gap);
    send_lines(image, 0, frame_height - 1, image.width, 1, 1, frame_model);
    frame_model.finish(frame_height - 1);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 400000, "end of frame and match");
    expected_irq = IRQ_FRAME_DONE | IRQ_MATCH_DONE | extra_irq;
    if (frame_model.detections_dropped() > 0) begin
      expected_irq |= IRQ_LIST_FULL;
    end
    check_frame(expected_irq, "a frame", list);
    $display("frame %0d x %0d: %0d votes, %0d dropped, %0d detections, %0d records", frame_width, frame_height,
             frame_model.votes_applied, frame_model.votes_dropped, frame_model.detections.size(), records_seen.size());
  endtask

  // craters matched by records
  function automatic int matched_craters(top_image image, logic [31:0] list[$]);
    int matched;
    real dx;
    real dy;
    bit found;
    matched = 0;
    foreach (image.craters[crater]) begin
      found = 0;
      foreach (list[index]) begin
        dx = real'(match_model.position_x(list[index])) - image.craters[crater].center_x;
        dy = real'(match_model.position_y(list[index])) - image.craters[crater].center_y;
        if (dx * dx + dy * dy > 64.0) begin
          continue;
        end
        foreach (records_seen[record]) begin
          if (records_seen[record][31:24] == 8'(index) && records_seen[record][23:15] == 9'(crater)) begin
            found = 1;
          end
        end
      end
      if (found) begin
        matched++;
      end
    end
    return matched;
  endfunction

  task automatic catalog_for(logic [31:0] list[$]);
    match_model.clear();
    void'(catalog_from_list(list));
    load_catalog();
  endtask

  task automatic crater_catalog(top_image image);
    logic [31:0] truth[$];
    truth_list(image, truth);
    catalog_for(truth);
  endtask

  task automatic load_matcher(logic [31:0] list[$]);
    catalog_for(list);
    load_list(list);
  endtask

  task automatic sample_memories_zero(string when);
    int index;
    for (int step = 0; step < 6; step++) begin
      index = $urandom_range(CATALOG_WORDS - 1);
      check_reg(TRI_LO_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, {"TRI_LO ", when});
      check_reg(TRI_HI_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, {"TRI_HI ", when});
      check_reg(CRATER_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, {"crater table ", when});
      check_reg(LIST_BASE + 16'(4 * (index % LIST_WORDS)), 32'hFFFF_FFFF, 0, {"detection list ", when});
      check_reg(table_addr(step % NUM_PARTS, index % DIRECTIONS, step % 2, index % TABLE_HALVES), 32'hFFFF_FFFF, 0,
                {"offset table ", when});
    end
  endtask

  // first and last words of every memory
  function automatic void memory_ends(ref logic [15:0] addresses[$]);
    int words[6];
    words = '{0, 1, 255, 256, CATALOG_WORDS - 2, CATALOG_WORDS - 1};
    addresses.delete();
    foreach (words[index]) begin
      addresses.push_back(TRI_LO_BASE + 16'(4 * words[index]));
      addresses.push_back(TRI_HI_BASE + 16'(4 * words[index]));
      addresses.push_back(CRATER_BASE + 16'(4 * words[index]));
    end
    addresses.push_back(LIST_BASE);
    addresses.push_back(LIST_BASE + 16'(4 * (LIST_WORDS - 1)));
    for (int part = 0; part < NUM_PARTS; part++) begin
      addresses.push_back(table_addr(part, 0, 1));
      addresses.push_back(table_addr(part, DIRECTIONS - 1, 1, TABLE_HALVES - 1));
    end
  endfunction

  task automatic fill_memory_ends();
    logic [15:0] addresses[$];
    memory_ends(addresses);
    foreach (addresses[index]) begin
      write_reg(addresses[index], 32'h8000_0000 | 32'(addresses[index]));
    end
  endtask

  task automatic check_memory_ends(string when);
    logic [15:0] addresses[$];
    memory_ends(addresses);
    foreach (addresses[index]) begin
      check_reg(addresses[index], 32'hFFFF_FFFF, 0, $sformatf("word at 0x%04h %s", addresses[index], when));
    end
  endtask

  // random full list
  task automatic random_full_list(output logic [31:0] list[$]);
    int x;
    int y;
    bit used[int];
    list.delete();
    while (list.size() < LIST_WORDS) begin
      x = $urandom_range(1023);
      y = $urandom_range(1023);
      if (used.exists((y >> 3) * 128 + (x >> 3))) begin
        continue;
      end
      used[(y >> 3) * 128 + (x >> 3)] = 1;
      list.push_back(entry_at(x, y, $urandom_range(TOTAL_BINS - 1), 16 + $urandom_range(200)));
    end
  endtask

  // model with current tables
  function automatic cdm_frame_model model_with_tables();
    cdm_frame_model model;
    model = new();
    foreach (table_shadow[part, dir, bank, half]) begin
      model.set_table_word(part, dir, bank, table_shadow[part][dir][bank][half], half);
    end
    model.configure(frame_width, frame_height, frame_threshold, frame_bank);
    model.start_frame();
    return model;
  endfunction

  function automatic void forget_memories();
    foreach (table_shadow[part, dir, bank, half]) begin
      table_shadow[part][dir][bank][half] = '0;
      frame_model.set_table_word(part, dir, bank, '0, half);
    end
    foreach (tri_lo_shadow[slot]) begin
      tri_lo_shadow[slot] = '0;
      tri_hi_shadow[slot] = '0;
      crater_shadow[slot] = '0;
    end
    match_model.clear();
  endfunction

  task automatic circle_tables(int bank);
    tables[bank].circles(0);
    load_table(tables[bank], bank);
  endtask

  // aborted run, then whole run
  function automatic void check_record_prefix(logic [31:0] first[$], logic [31:0] second[$], int max_prefix, string what);
    int prefix;
    prefix = records_seen.size() - second.size();
    if (prefix < 0 || prefix > first.size() || prefix > max_prefix) begin
      fail($sformatf("%s: %0d records seen, expected up to %0d of the first run and %0d of the second",
                     what, records_seen.size(), max_prefix < first.size() ? max_prefix : first.size(), second.size()));
      return;
    end
    for (int index = 0; index < prefix; index++) begin
      if (records_seen[index] !== first[index]) begin
        fail($sformatf("%s: record %0d is 0x%08h, model 0x%08h", what, index, records_seen[index], first[index]));
        return;
      end
    end
    for (int index = 0; index < second.size(); index++) begin
      if (records_seen[prefix + index] !== second[index]) begin
        fail($sformatf("%s: record %0d is 0x%08h, model 0x%08h", what, prefix + index, records_seen[prefix + index], second[index]));
        return;
      end
    end
  endfunction

  // outputs of a domain from the assertion of its reset on, before any clock edge
  task automatic check_pix_outputs_reset(string when);
    if (match_valid !== 1'b0 || match_data !== 32'd0 || match_irq !== 1'b0) begin
      fail($sformatf("match_valid %b, match_data 0x%08h, match_irq %b %s, expected all 0", match_valid, match_data,
                     match_irq, when));
    end
  endtask

  task automatic check_apb_outputs_reset(string when);
    if (apb_prdata !== 32'd0 || apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      fail($sformatf("apb_prdata 0x%08h, apb_pready %b, apb_pslverr %b %s, expected all 0", apb_prdata, apb_pready,
                     apb_pslverr, when));
    end
  endtask

  task automatic assert_pix_reset(string when);
    rst_pix_n = 1'b0;
    east_valid = 1'b0;
    east_stalled = 0;
    forget_design_state();
    #(0.01);
    check_pix_outputs_reset({"at the assertion of rst_pix_n ", when});
  endtask

  task automatic assert_apb_reset(string when);
    rst_apb_n = 1'b0;
    #(0.01);
    check_apb_outputs_reset({"at the assertion of rst_apb_n ", when});
  endtask

  task automatic pulse_pix_reset(int cycles);
    assert_pix_reset("with the clock running");
    #(pix_period * real'(cycles) + 0.2);
    rst_pix_n = 1'b1;
  endtask

  // clock stops take effect at the next rising edge, with the clock held low
  task automatic stop_pix_clock();
    pix_stopped = 1;
    wait (clk_pix === 1'b0);
  endtask

  task automatic stop_apb_clock();
    apb_stopped = 1;
    wait (clk_apb === 1'b0);
  endtask

  // stopped-clock reset lengths, the minimum in time or longer, and the wait before the clock starts
  function automatic real stopped_length(int point, real minimum);
    return point % 3 == 0 ? minimum : minimum + real'($urandom_range(1200));
  endfunction

  function automatic real restart_delay(int point);
    return point % 4 == 1 ? 0.6 : 5.0 + real'($urandom_range(600));
  endfunction

  // rst_pix_n asserted and released with clk_pix stopped, and the clock started later. A transfer in the
  // reset and one after its release end with PSLVERR.
  task automatic stopped_pix_reset(real length, real restart, string when);
    logic [31:0] data;
    stop_pix_clock();
    #(0.6 + real'($urandom_range(30)) / 10.0);
    assert_pix_reset(when);
    fork
      #(length);
      read_reg(ADDR_STATUS, data, 1);
    join
    check_pix_outputs_reset({"while rst_pix_n is held with the clock stopped ", when});
    rst_pix_n = 1'b1;
    fork
      #(restart);
      if (restart > 100.0) begin
        read_reg(ADDR_CTRL, data, 1);
      end
    join
    check_pix_outputs_reset({"after the release of rst_pix_n with the clock stopped ", when});
    pix_stopped = 0;
  endtask

  task automatic check_reset_values(logic [31:0] threshold = 32'h10, string when = "");
    check_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {"ID", when});
    check_reg(ADDR_CTRL, 32'h3, 32'h0, {"CTRL after reset", when});
    check_reg(ADDR_FRAME_SIZE, 32'h03FF_03FF, 32'h03FF_03FF, {"FRAME_SIZE after reset", when});
    check_reg(ADDR_THRESHOLD, 32'hFF, threshold, {"THRESHOLD after reset", when});
    check_reg(ADDR_TOLERANCE, 32'hFFFF, 32'h0808, {"TOLERANCE after reset", when});
    check_reg(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, {"COMMAND", when});
    check_reg(ADDR_IRQ_STATUS, 32'hFF, 32'h0, {"IRQ_STATUS after reset", when});
    check_reg(ADDR_IRQ_ENABLE, 32'hFF, 32'h0, {"IRQ_ENABLE after reset", when});
    check_reg(ADDR_LIST_COUNT, 32'h1FF, 32'h0, {"LIST_COUNT after reset", when});
    check_reg(ADDR_VOTE_COUNT, 32'hFFFF_FFFF, 32'h0, {"VOTE_COUNT after reset", when});
    check_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, {"DROP_COUNT after reset", when});
    check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, 32'h0, {"MATCH_COUNT after reset", when});
    check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, {"BIST_STATUS after reset", when});
    check_reg(ADDR_STATUS, 32'h3F, 32'h0, {"STATUS after the sweep", when});
    if (match_irq !== 1'b0) begin
      fail({"match_irq high after reset", when});
    end
  endtask

  // ports after a pixel reset from a busy state, from the first access on: no record leaves, every
  // register reads its reset value, and the sweep clears the memories
  task automatic check_after_pix_reset(string when, int records);
    logic [31:0] data;
    bit error;
    int index;
    apb_read_status(ADDR_ID, data, error);
    if (!error && data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after a reset %s gave 0x%08h", when, data));
    end
    wait_sweep_end();
    check_reset_values(32'h10, {" ", when});
    index = $urandom_range(CATALOG_WORDS - 1);
    check_reg(TRI_LO_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, {"TRI_LO after a reset ", when});
    check_reg(CRATER_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, {"crater table after a reset ", when});
    check_reg(LIST_BASE + 16'(4 * (index % LIST_WORDS)), 32'hFFFF_FFFF, 0, {"detection list after a reset ", when});
    check_reg(table_addr(index % NUM_PARTS, index % DIRECTIONS, index % 2, index % TABLE_HALVES), 32'hFFFF_FFFF, 0,
              {"offset table after a reset ", when});
    if (records_seen.size() != records || match_valid !== 1'b0) begin
      fail($sformatf("%0d match records after a reset %s", records_seen.size() - records, when));
    end
  endtask

  // A short frame of four peaks runs its flush, the merger writes the list and the matcher starts on
  // it. The stopped-clock reset is swept from the frame's last lines to the end of the match.
  localparam int FRAME_POINTS = 20;

  task automatic stopped_resets_in_frame();
    top_image image;
    int records;
    int offset;
    image = new(64, 8);
    for (int col = 0; col < 8; col += 2) begin
      void'(image.paint_cell(0, col, col, 10 + 3 * col));
    end
    for (int point = 0; point < FRAME_POINTS; point++) begin
      program_frame(64, 8, 4, point % 2);
      set_tolerance(200, 100);
      write_reg(ADDR_IRQ_ENABLE, 32'hFF);
      records = records_seen.size();
      offset = point < 6 ? 192 * (5 + point / 2) + 3 + $urandom_range(60) : 1400 + 45 * (point - 6) + $urandom_range(44);
      traffic_started = 0;
      fork
        begin
          wait_gap(last_pixel_cycle, 1024);
          traffic_started = 1;
          send_lines(image, 0, 7, 64, 1, 1, null);
        end
        begin
          wait (traffic_started);
          pix_wait(offset);
          #(drive_delay);
          stopped_pix_reset(stopped_length(point, 140.0), restart_delay(point),
                            $sformatf("%0d cycles into a short frame", offset));
        end
      join
      check_after_pix_reset($sformatf("%0d cycles into a short frame", offset), records);
    end
  endtask

  // an offset table access, the reset swept over the cycles in which it crosses between the clocks
  localparam int TABLE_POINTS = 30;

  task automatic stopped_resets_in_table_access();
    logic [31:0] word;
    logic [31:0] data;
    logic [15:0] addr;
    bit write;
    bit error;
    bit aborted;
    int records;
    string when;
    for (int point = 0; point < TABLE_POINTS; point++) begin
      write = point % 2 == 1;
      when = $sformatf("at cycle %0d of a table write", point);
      if (!write) begin
        when = $sformatf("at cycle %0d of a table read", point);
      end
      word = $urandom;
      addr = table_addr(point % NUM_PARTS, point % DIRECTIONS, point / 4 % 2, point / 8 % TABLE_HALVES);
      word = word & table_word_mask(point / 8 % TABLE_HALVES);
      if (!write) begin
        write_reg(addr, word);
      end
      records = records_seen.size();
      @(posedge clk_apb);
      fork
        apb_access(write, addr, word, data, error, aborted);
        begin
          repeat (point) begin
            @(posedge clk_pix);
          end
          #(drive_delay);
          stopped_pix_reset(stopped_length(point, 140.0), restart_delay(point), when);
        end
      join
      if (!write && !error && data !== word) begin
        fail($sformatf("table read with a reset at its cycle %0d gave 0x%08h without pslverr, written 0x%08h", point, data,
                       word));
      end
      check_after_pix_reset(when, records);
    end
  endtask

  // memory BIST from its start to its clear sweep
  task automatic stopped_resets_in_bist();
    int points[5];
    int records;
    points = '{3, 40, 2600, 9000, 10500};
    foreach (points[point]) begin
      write_reg(ADDR_IRQ_ENABLE, 32'hFF);
      write_reg(ADDR_COMMAND, COMMAND_BIST_START);
      records = records_seen.size();
      pix_wait(points[point]);
      #(drive_delay);
      stopped_pix_reset(stopped_length(point, 140.0), restart_delay(point), $sformatf("%0d cycles into BIST", points[point]));
      check_after_pix_reset($sformatf("%0d cycles into BIST", points[point]), records);
    end
  endtask

  // a match with records waiting at the east port, match_irq high
  task automatic stopped_resets_in_match();
    logic [31:0] full[$];
    logic [31:0] short_list[$];
    logic [31:0] expected[$];
    int points[5];
    int records;
    int slot;
    points = '{6, 180, 700, 1300, 2600};
    random_full_list(full);
    short_list = full[0:11];
    foreach (points[point]) begin
      load_matcher(short_list);
      slot = 0;
      while (tri_hi_shadow[slot] == '0) begin
        slot++;
      end
      set_tolerance(255, 255);
      match_model.run(short_list, short_list.size(), tolerance_ratio, tolerance_angle, expected);

      // a match of two entries ends at once and raises match_irq
      write_reg(ADDR_IRQ_ENABLE, 32'hFF);
      write_reg(ADDR_LIST_COUNT, 32'd2);
      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
      write_reg(ADDR_LIST_COUNT, 32'(short_list.size()));

      ready_mode = point % 2 == 0 ? READY_LOW : READY_RANDOM;
      records = records_seen.size();
      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
      pix_wait(points[point]);
      #(drive_delay);
      stopped_pix_reset(stopped_length(point, 140.0), restart_delay(point), $sformatf("%0d cycles into a match", points[point]));
      ready_mode = READY_RANDOM;

      // records before the reset are the model's first ones
      for (int index = records; index < records_seen.size(); index++) begin
        if (index - records >= expected.size() || records_seen[index] !== expected[index - records]) begin
          fail($sformatf("record %0d before a reset in a match is 0x%08h, not the model's", index - records, records_seen[index]));
          break;
        end
      end
      records = records_seen.size();
      check_after_pix_reset($sformatf("%0d cycles into a match", points[point]), records);
      check_reg(LIST_BASE, 32'hFFFF_FFFF, 0, "first list entry after a reset in a match");
      check_reg(TRI_HI_BASE + 16'(4 * slot), 32'hFFFF_FFFF, 0, "a loaded TRI_HI slot after a reset in a match");
    end
  endtask

  // Both resets with both clocks stopped, swept over the cycles of a MATCH_ABORT to a match with
  // records waiting. With scan_mode high and scan_en low each domain enters and leaves reset with its
  // pin, and only that is checked until scan_mode falls, two to five edges of each clock after the start.
  localparam int BOTH_POINTS = 12;

  task automatic stopped_both_resets(bit scan);
    logic [31:0] full[$];
    logic [31:0] short_list[$];
    logic [31:0] data;
    bit error;
    bit aborted;
    int records;
    string mode;
    string when;
    mode = "with both clocks stopped";
    if (scan) begin
      mode = "in scan mode";
    end
    random_full_list(full);
    short_list = full[0:15];
    for (int point = 0; point < BOTH_POINTS; point++) begin
      when = $sformatf("%s at cycle %0d of a MATCH_ABORT", mode, point);
      load_matcher(short_list);
      set_tolerance(255, 255);
      write_reg(ADDR_IRQ_ENABLE, 32'hFF);
      ready_mode = point % 2 == 0 ? READY_LOW : READY_RANDOM;
      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
      pix_wait(150 + 10 * point);

      // apb_prdata or apb_pslverr left set by the access before
      read_reg(point % 2 == 0 ? ADDR_ID : 16'h0100, data, point % 2);
      @(posedge clk_apb);
      fork
        apb_access(1, ADDR_COMMAND, COMMAND_MATCH_ABORT, data, error, aborted);
        begin
          repeat (4 + point) begin
            @(posedge clk_pix);
          end
          #(drive_delay);
          stop_pix_clock();
          stop_apb_clock();
          #(0.8);
          scan_mode = scan;
          assert_pix_reset(when);
          assert_apb_reset(when);
          #(stopped_length(point, 140.0));
          check_pix_outputs_reset({"while both resets are held ", when});
          check_apb_outputs_reset({"while both resets are held ", when});

          // releases and clock starts in either order
          if (point % 2 == 0) begin
            rst_pix_n = 1'b1;
            #(restart_delay(point));
            rst_apb_n = 1'b1;
          end else begin
            rst_apb_n = 1'b1;
            #(restart_delay(point));
            rst_pix_n = 1'b1;
          end
          check_pix_outputs_reset({"after both releases with the clocks stopped ", when});
          check_apb_outputs_reset({"after both releases with the clocks stopped ", when});
          #(restart_delay(point + 1));
          if (point % 3 == 0) begin
            pix_stopped = 0;
            #(restart_delay(point + 2));
            apb_stopped = 0;
          end else begin
            apb_stopped = 0;
            #(restart_delay(point + 2));
            pix_stopped = 0;
          end
        end
      join
      if (scan) begin
        fork
          repeat (2 + point % 4) begin
            @(posedge clk_pix);
          end
          repeat (2 + point % 4) begin
            @(posedge clk_apb);
          end
        join
        #(0.3);
        scan_mode = 1'b0;
      end
      ready_mode = READY_RANDOM;
      records = records_seen.size();
      check_after_pix_reset(when, records);
    end
  endtask

  // frames
  task automatic test_frames();
    top_image image;
    logic [31:0] list[$];
    int widths[3];
    int thresholds[3];
    int matched;
    widths = '{256, 256, 192};
    thresholds = '{16, 24, 12};
    watchdog_cycles = 500000;
    circle_tables(0);
    set_tolerance(96, 96);
    for (int frame = 0; frame < 3; frame++) begin

      // pixels beyond the width
      image = crater_image(widths[frame] + (frame == 1 ? 24 : 0), 96, 7, 4, 0, 95);
      crater_catalog(image);
      program_frame(widths[frame], 96, thresholds[frame], 0);
      checked_frame(image, 1024 + $urandom_range(300), list);
      matched = matched_craters(image, list);
      $display("frame %0d: %0d of %0d craters matched", frame, matched, image.craters.size());
    end
  endtask

  // workload
  task automatic test_workload();
    top_image image;
    logic [31:0] full[$];
    logic [31:0] list[$];
    logic [31:0] expected[$];
    logic [31:0] votes;
    logic [31:0] drops;
    int restarts;
    logic [31:0] status;
    int dir;
    int runs;
    bit lines_done;
    bit error;
    real start_ns;
    real end_ns;
    watchdog_cycles = 400000;

    // even pixels vote in place and odd ones 64 pixels away, so that neighbouring votes
    // never fall into one 32-pixel word
    for (int bin = 0; bin < TOTAL_BINS; bin++) begin
      for (int table_dir = 0; table_dir < DIRECTIONS; table_dir++) begin
        if (table_dir < 22) begin
          tables[0].set(bin, table_dir, 0, 0);
        end else if (table_dir < 43) begin
          tables[0].set(bin, table_dir, 64, 0);
        end else begin
          tables[0].set(bin, table_dir, -64, 0);
        end
      end
    end
    load_table(tables[0], 0);
    image = new(1024, 32);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 1024; x++) begin
        if (x % 2 == 0) begin
          dir = $urandom_range(21);
        end else if (x < 512) begin
          dir = 22 + $urandom_range(20);
        end else begin
          dir = 43 + $urandom_range(20);
        end
        image.set_edge(x, y, dir);
      end
    end

    // full list and catalog
    random_full_list(full);
    load_matcher(full);
    set_tolerance(255, 255);
    match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, expected);
    program_frame(1024, 32, 16, 0);
    write_reg(ADDR_IRQ_ENABLE, IRQ_MATCH_DONE);
    start_frame_check();
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    restarts = 0;
    lines_done = 0;
    fork
      begin
        wait_gap(last_pixel_cycle, 1024);
        start_ns = $realtime;
        send_lines(image, 0, 30, 1024, 1, 0, frame_model);
        send_line(image, 31, 1024, 0, 1, frame_model);
        lines_done = 1;
        idle_pixels(LINE_BLANK);
        end_ns = $realtime;
      end
      begin

        // no automatic match after it
        pix_wait(200);
        write_reg(ADDR_CTRL, 32'h0);
        while (!lines_done) begin
          @(posedge clk_pix);
          if (match_irq === 1'b1 && !lines_done) begin
            write_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE);
            apb_write_status(ADDR_COMMAND, COMMAND_MATCH_START, error);
            if (error) begin
              fail("MATCH_START after MATCH_DONE ended with pslverr");
            end
            restarts++;
          end
        end
        read_reg(ADDR_STATUS, status);
        write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
      end
    join
    frame_model.finish(31);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    $display("FIGURE cycles %0d", longint'((end_ns - start_ns) / pix_period));
    wait_irq(IRQ_FRAME_DONE, 100000, "FRAME_DONE of the workload");
    drain_east();

    // votes per active pixel cycle
    read_reg(ADDR_VOTE_COUNT, votes);
    read_reg(ADDR_DROP_COUNT, drops);
    $display("FIGURE votes_per_cycle %0d", votes / (32 * 1024));
    expect_equal(votes, frame_model.votes_applied, "VOTE_COUNT of the workload");
    expect_equal(votes, TOTAL_BINS * 32 * 1024, "VOTE_COUNT against one vote per bin and pixel");
    expect_equal(drops[15:0], 0, "dropped votes of the workload");

    // records of repeated runs
    runs = restarts;
    $display("workload: %0d matcher restarts, %0d records, %0d per run", restarts, records_seen.size(), expected.size());
    if (restarts < 1 && !status[2]) begin
      fail("the matcher neither completed a full-list run nor stayed busy through the workload");
    end
    for (int index = 0; index < records_seen.size(); index++) begin
      if (expected.size() == 0 || records_seen[index] !== expected[index % expected.size()]) begin
        fail($sformatf("workload record %0d is 0x%08h, not the model's", index, records_seen[index]));
        break;
      end
    end
    if (records_seen.size() < runs * expected.size()) begin
      fail($sformatf("%0d records for %0d complete runs of %0d", records_seen.size(), runs, expected.size()));
    end
    check_list(frame_model, list);
    check_reg(ADDR_STATUS, 32'h3F, 32'h0, "STATUS after the workload");
  endtask

  // bist
  task automatic test_bist();
    top_image image;
    logic [31:0] full[$];
    logic [31:0] list[$];
    logic [31:0] data;
    longint started_cycle;
    watchdog_cycles = 800000;
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    write_reg(ADDR_COMMAND, COMMAND_BIST_START);
    started_cycle = pix_cycle;
    check_reg(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "STATUS.BIST_BUSY after BIST_START");
    write_reg(ADDR_COMMAND, COMMAND_BIST_START, 1);
    read_reg(TRI_LO_BASE, data, 1);
    write_reg(table_addr(1, 7, 0), 32'h1234, 1);

    // March C- takes ten accesses a word before the sweep, and the margin covers the
    // crossings of the command and the read
    pix_wait(int'(started_cycle + 10 * CATALOG_WORDS + SWEEP_CYCLES - 64 - pix_cycle));
    check_reg(ADDR_IRQ_STATUS, IRQ_BIST_DONE, 32'h0, "BIST_DONE before March C- over 512 words and the sweep");
    check_reg(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "STATUS.BIST_BUSY before March C- and the sweep end");
    wait_irq(IRQ_BIST_DONE, 300000, "BIST_DONE");
    $display("BIST_DONE seen %0d cycles after BIST_START", pix_cycle - started_cycle);
    check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h1, "BIST_STATUS after an idle BIST");
    check_reg(ADDR_STATUS, 32'h3F, 32'h0, "STATUS after BIST");
    sample_memories_zero("after BIST");

    // traffic for the second run
    circle_tables(0);
    random_full_list(full);
    full = full[0:63];
    load_matcher(full);
    set_tolerance(255, 255);
    image = crater_image(256, 96, 7, 4, 0, 95);
    program_frame(256, 96, 16, 0);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    ready_mode = READY_LOW;
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    fork
      send_lines(image, 0, 95, 256, 1, 1, null);
      begin
        wait (current_line == 66);
        check_reg(ADDR_STATUS, STATUS_FRAME_OPEN | STATUS_MATCH_BUSY | STATUS_BIST_BUSY, STATUS_FRAME_OPEN | STATUS_MATCH_BUSY,
                  "STATUS before BIST in mid-frame");
        write_reg(ADDR_COMMAND, COMMAND_BIST_START);
        ready_mode = READY_RANDOM;
      end
    join
    wait_irq(IRQ_BIST_DONE, 300000, "BIST_DONE of the mid-frame BIST");
    check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h1, "BIST_STATUS after a mid-frame BIST");
    drain_east();
    check_reg(ADDR_STATUS, 32'h3F, 32'h0, "STATUS after the mid-frame BIST");
    check_reg(ADDR_IRQ_STATUS, 32'hFF & ~IRQ_MATCH_DONE, IRQ_BIST_DONE, "IRQ_STATUS after the mid-frame BIST");
    forget_memories();
    sample_memories_zero("after the mid-frame BIST");

    // a clean frame afterwards
    ready_mode = READY_RANDOM;
    circle_tables(0);
    image = crater_image(256, 96, 7, 4, 0, 95);
    crater_catalog(image);
    checked_frame(image, 1024, list);
  endtask

  // reset_pix
  task automatic test_reset_pix();
    top_image image;
    logic [31:0] full[$];
    logic [31:0] list[$];
    logic [31:0] data;
    bit error;
    bit first_error;
    watchdog_cycles = 500000;
    circle_tables(0);
    random_full_list(full);
    load_matcher(full);
    set_tolerance(255, 255);
    image = crater_image(1024, 24, 6, 0, 0, 23);
    for (int y = 3; y <= 4; y++) begin
      for (int x = 0; x < 1024; x++) begin
        image.set_edge(x, y, $urandom_range(63));
      end
    end
    fill_memory_ends();
    program_frame(1024, 24, 16, 0);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    fork
      send_lines(image, 0, 23, 1024, 1, 1, null);
      begin

        // waiting table write
        wait (current_line == 3);
        pix_wait(20);
        fork
          begin
            apb_write_status(table_addr(0, 5, 1), 32'h1234_5678, error);
            if (!error && rst_pix_n) begin
              fail("table write ended before the reset, during a line of edge pixels");
            end else if (!error) begin
              fail("table write waiting across a pixel reset ended without pslverr");
            end
          end
          begin
            pix_wait(300);
            #(pix_period * 0.37);
            pulse_pix_reset(PIX_RESET_CYCLES);
          end
        join

        // first access after
        apb_write_status(ADDR_THRESHOLD, 32'h55, first_error);
        read_reg(TRI_LO_BASE + 16'h10, data, 1);
        wait_sweep_end();
        check_reset_values(first_error ? 32'h10 : 32'h55);
        sample_memories_zero("after a pixel reset");
        check_memory_ends("after a pixel reset");
      end
    join

    // stopped-clock resets from busy states
    stopped_resets_in_frame();
    stopped_resets_in_table_access();
    stopped_resets_in_bist();
    stopped_resets_in_match();

    // accesses during reset
    fork
      pulse_pix_reset(120);
      begin
        pix_wait(8);
        read_reg(ADDR_ID, data, 1);
        write_reg(ADDR_CTRL, 32'h1, 1);
        read_reg(CRATER_BASE, data, 1);
        write_reg(ADDR_COMMAND, COMMAND_BIST_START, 1);
      end
    join
    wait_sweep_end();
    check_reset_values();

    // frame before enable
    circle_tables(0);
    image = crater_image(128, 72, 4, 3, 0, 71);
    program_frame(128, 72, 16, 0, 0);
    send_lines(image, 0, 71, 128, 1, 1, null);
    pix_wait(2000);
    check_reg(ADDR_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after a frame before enable");
    check_reg(ADDR_VOTE_COUNT, 32'hFFFF_FFFF, 32'h0, "VOTE_COUNT after a frame before enable");
    check_reg(ADDR_STATUS, 32'h3F, 32'h0, "STATUS after a frame before enable");

    // then a clean frame
    crater_catalog(image);
    program_frame(128, 72, 16, 0);
    checked_frame(image, 1024, list);
  endtask

  // apb reset in a transfer, with the clock running or stopped
  task automatic apb_reset_in_transfer(int point, bit stopped = 0);
    bit write;
    int cycle;
    real offset;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    write = point % 2 == 0;
    cycle = point / 2;
    offset = 1.1 + real'((point * 7) % 17);
    old_value = {16'd0, 8'(tolerance_angle), 8'(tolerance_ratio)};
    new_value = {16'd0, 16'($urandom)};

    // a refused transfer first leaves apb_pslverr high
    if (stopped && point % 3 == 2) begin
      read_reg(16'h0100, data, 1);
    end
    @(posedge clk_apb);
    fork
      apb_access(write, write ? ADDR_TOLERANCE : ADDR_ID, new_value, data, error, aborted);
      begin
        #(APB_PERIOD * real'(cycle + 1) + offset - APB_PERIOD);
        if (stopped) begin
          stop_apb_clock();
          #(0.9);
          assert_apb_reset($sformatf("with the clock stopped at cycle %0d of a transfer", cycle));
          #(stopped_length(point, 80.0));
          check_apb_outputs_reset("while rst_apb_n is held with the clock stopped");
          rst_apb_n = 1'b1;
          #(restart_delay(point));
          check_apb_outputs_reset("after the release of rst_apb_n with the clock stopped");
          apb_stopped = 0;
        end else begin
          assert_apb_reset($sformatf("at cycle %0d of a transfer", cycle));
          #(APB_PERIOD * APB_RESET_CYCLES);
          rst_apb_n = 1'b1;
        end
      end
    join
    if (!aborted && !write && (error || data !== ID_VALUE)) begin
      fail($sformatf("ID read before an apb reset gave 0x%08h, pslverr %0d", data, error));
    end

    // first cycle after the reset
    apb_access(0, ADDR_ID, 32'd0, data, error, aborted);
    if (aborted || error || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after an apb reset at cycle %0d gave 0x%08h, pslverr %0d", cycle, data, error));
    end
    read_reg(ADDR_TOLERANCE, data);
    if (data[15:0] !== old_value[15:0] && !(write && data[15:0] === new_value[15:0])) begin
      fail($sformatf("TOLERANCE is 0x%04h after an apb reset at cycle %0d, neither 0x%04h nor the written 0x%04h",
                     data[15:0], cycle, old_value[15:0], new_value[15:0]));
    end
    tolerance_ratio = data[7:0];
    tolerance_angle = data[15:8];
  endtask

  // reset_apb
  task automatic test_reset_apb();
    top_image image;
    logic [31:0] list[$];
    watchdog_cycles = 400000;
    circle_tables(0);
    image = crater_image(256, 96, 7, 4, 0, 95);
    crater_catalog(image);
    set_tolerance(96, 96);
    program_frame(256, 96, 16, 0);
    start_frame_check();
    fork
      send_frame(image, frame_model);
      begin
        for (int point = 0; point < 28; point++) begin
          apb_reset_in_transfer(point);
        end
        for (int point = 0; point < 28; point++) begin
          apb_reset_in_transfer(point, 1);
        end
        set_tolerance(96, 96);
      end
    join
    frame_model.finish(95);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 300000, "end of frame and match");
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE, "apb resets", list);
  endtask

  // reset_both
  task automatic test_reset_both();
    top_image image;
    logic [31:0] full[$];
    logic [31:0] list[$];
    logic [31:0] data;
    bit error;
    bit aborted;
    watchdog_cycles = 400000;
    stopped_both_resets(1);

    // after scan_mode falls the block goes on as after a functional reset
    image = new(64, 8);
    for (int col = 0; col < 8; col += 2) begin
      void'(image.paint_cell(0, col, col, 10 + 3 * col));
    end
    program_frame(64, 8, 4, 0);
    checked_frame(image, 1024, list);
    stopped_both_resets(0);
    circle_tables(0);
    random_full_list(full);
    load_matcher(full);
    set_tolerance(255, 255);
    image = crater_image(256, 96, 7, 4, 0, 95);
    program_frame(256, 96, 16, 0);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    fork
      send_lines(image, 0, 95, 256, 1, 1, null);
      begin
        pix_wait(4000 + $urandom_range(12000));
        fork
          apb_access(0, ADDR_STATUS, 32'd0, data, error, aborted);
          begin
            apb_wait(1);
            #(real'($urandom_range(60)) + 0.45);
            assert_pix_reset("together with rst_apb_n");
            assert_apb_reset("together with rst_pix_n");
            fork
              begin
                #(APB_PERIOD * APB_RESET_CYCLES);
                rst_apb_n = 1'b1;
              end
              begin
                #(pix_period * PIX_RESET_CYCLES + 0.2);
                rst_pix_n = 1'b1;
              end
            join
          end
        join

        // the pixel domain may still be in reset, so either response is allowed
        apb_access(0, ADDR_ID, 32'd0, data, error, aborted);
        if (aborted || (!error && data !== ID_VALUE)) begin
          fail($sformatf("ID read in the first cycle after both resets gave 0x%08h", data));
        end
        wait_sweep_end();
        check_reset_values();
        sample_memories_zero("after both resets");
      end
    join

    // a clean frame
    circle_tables(0);
    image = crater_image(256, 96, 7, 4, 0, 95);
    crater_catalog(image);
    set_tolerance(96, 96);
    program_frame(256, 96, 16, 0);
    checked_frame(image, 1024, list);
  endtask

  // frame_rules
  task automatic test_frame_rules();
    top_image image;
    top_image dropped;
    logic [31:0] list[$];
    watchdog_cycles = 800000;
    circle_tables(0);
    set_tolerance(96, 96);

    // truncated frame
    image = crater_image(256, 96, 5, 2, 8, 62);
    crater_catalog(image);
    program_frame(256, 96, 16, 0);
    start_frame_check();
    wait_gap(last_pixel_cycle, 1024);
    send_lines(image, 0, 49, 256, 1, 0, frame_model);
    dropped = crater_image(256, 96, 5, 2, 0, 95);
    send_lines(dropped, 0, 19, 256, 1, 0, null);
    frame_model.finish(49);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_TRUNCATED | IRQ_FRAME_OVERRUN, 300000, "end of a truncated frame");
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_TRUNCATED | IRQ_FRAME_OVERRUN, "a truncated frame", list);

    // clean frame
    image = crater_image(256, 96, 6, 3, 0, 95);
    crater_catalog(image);
    checked_frame(image, 1024, list);

    // early end mark
    image = new(32, 504);
    image.add_crater(15.3, 440.6, 1);
    image.add_crater(16.8, 471.2, 0);
    image.add_crater(14.4, 497.5, 0);
    image.crater_field(8, 0, 0, 430);
    crater_catalog(image);
    program_frame(32, 1024, 16, 0);
    start_frame_check();
    send_frame(image, frame_model);
    frame_model.finish(503);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 300000, "end of an early-ended frame");
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE, "an early end", list);

    // longest flush, with votes below the last line
    image = new(32, 64);
    image.add_crater(16.0, 74.0, 2);
    image.crater_field(3, 1, 0, 40);
    program_frame(32, 1024, 16, 0);
    send_frame(image, null);

    // next frame at the minimum gap
    image = crater_image(128, 96, 4, 3, 0, 95);
    program_frame(128, 96, 8, 0);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    model_frame_start();
    fork
      send_frame(image, frame_model);
      begin
        wait (current_line == 30);
        check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE, "IRQ_STATUS after the longest flush");
        check_reg(ADDR_STATUS, 32'h3F, STATUS_FRAME_OPEN, "STATUS in a frame at the minimum gap");
        write_reg(ADDR_IRQ_STATUS, 32'hFF);
        forget_records();
      end
    join
    frame_model.finish(95);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 300000, "end of a frame at the minimum gap");
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE, "a frame at the minimum gap", list);

    // clean frame, then early start
    image = crater_image(128, 96, 4, 3, 0, 95);
    crater_catalog(image);
    program_frame(128, 96, 8, 0);
    start_frame_check();
    send_frame(image, frame_model);
    frame_model.finish(95);
    dropped = crater_image(128, 24, 2, 0, 0, 23);
    wait_gap(last_pixel_cycle, 700);
    send_lines(dropped, 0, 23, 128, 1, 1, null);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_FRAME_OVERRUN, 300000, "end of a frame followed by an early start");
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_FRAME_OVERRUN, "an early start", list);

    // accepted start
    image = crater_image(128, 96, 4, 3, 0, 95);
    crater_catalog(image);
    checked_frame(image, 1024, list);

    // short blanking
    image = crater_image(128, 96, 4, 3, 0, 95);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    wait_gap(last_pixel_cycle, 1024);
    send_lines(image, 0, 95, 128, 1, 1, null, 63, 4);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_LINE_ERROR, 300000, "LINE_ERROR");
    drain_east();

    // clean frame
    image = crater_image(128, 96, 4, 3, 0, 95);
    crater_catalog(image);
    checked_frame(image, 1024, list);
  endtask

  // full-list match against a frame
  task automatic overrun_case(logic [31:0] full[$], int width, bit expect_overrun);
    top_image image;
    logic [31:0] first[$];
    logic [31:0] second[$];
    logic [31:0] list[$];
    logic [31:0] irq;
    load_list(full);
    image = crater_image(width, 72, 3, 2, 0, 71);
    program_frame(width, 72, 16, 1);
    start_frame_check();
    match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, first);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    send_lines(image, 0, 71, width, 1, 1, frame_model);
    frame_model.finish(71);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 300000, "end of the frame after a full-list match");
    wait_status_clear(STATUS_MATCH_BUSY | STATUS_FLUSH | STATUS_FRAME_OPEN, 100000, "matcher after the frame");
    drain_east();
    check_list(frame_model, list);
    match_model.run(list, list.size(), tolerance_ratio, tolerance_angle, second);
    read_reg(ADDR_IRQ_STATUS, irq);
    if (irq[3] != expect_overrun) begin
      fail($sformatf("width %0d: MATCH_OVERRUN is %0d, expected %0d", width, irq[3], expect_overrun));
    end
    check_record_prefix(first, second, expect_overrun ? first.size() : first.size(), $sformatf("width %0d", width));
    if (!expect_overrun && records_seen.size() != first.size() + second.size()) begin
      fail($sformatf("width %0d: the full-list match did not deliver all its records", width));
    end
  endtask

  // frame stream at one width
  task automatic narrowest_case(int width, bit must_finish);
    top_image image;
    top_image next;
    cdm_frame_model scratch;
    cdm_frame_model first_model;
    cdm_frame_model second_model;
    logic [31:0] full[$];
    logic [31:0] first[$];
    logic [31:0] second[$];
    logic [31:0] list[$];
    logic [31:0] irq;
    longint bound;

    // seven peaks a row
    image = new(width, 584);
    for (int row = 0; row <= 72; row += 2) begin
      for (int col = 0; col < 14; col += 2) begin
        void'(image.paint_cell(row, col, 0, 6 + (row + col) % 7));
      end
    end
    next = new(width, 72);
    for (int row = 0; row <= 8; row += 4) begin
      void'(next.paint_cell(row, 2 * (row % 6), 0, 9));
    end

    // catalog from the expected list
    program_frame(width, 584, 4, 0);
    scratch = model_with_tables();
    for (int y = 0; y < 584; y++) begin
      for (int x = 0; x < width; x++) begin
        scratch.add_pixel(x, y, image.is_edge(x, y), image.direction(x, y));
      end
    end
    scratch.finish(583);
    full = scratch.detections[0:LIST_WORDS - 1];
    catalog_for(full);
    match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, first);
    bound = match_model.cycle_bound(full.size());
    $display("width %0d: the list takes at most %0d cycles, and the frames leave %0d", width, bound, 72 * width + 9088);
    if (must_finish && bound > 72 * width + 9088) begin
      fail($sformatf("width %0d: the bound of the list, %0d cycles, exceeds the time that the frames leave", width, bound));
    end
    ready_mode = READY_HIGH;
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    first_model = model_with_tables();
    send_frame(image, first_model);
    first_model.finish(583);
    if (first_model.detections_dropped() == 0) begin
      fail("the narrow frame did not fill the list");
    end

    // short next frame
    program_frame(width, 72, 4, 0);
    second_model = model_with_tables();
    send_frame(next, second_model);
    second_model.finish(71);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 300000, "end of the frame after a narrow full list");
    wait_status_clear(STATUS_MATCH_BUSY | STATUS_FLUSH | STATUS_FRAME_OPEN, 100000, "matcher after the narrow frames");
    drain_east();
    check_list(second_model, list);
    check_counters(second_model);
    match_model.run(list, list.size(), tolerance_ratio, tolerance_angle, second);
    read_reg(ADDR_IRQ_STATUS, irq);
    $display("width %0d: MATCH_OVERRUN %0d, %0d records of %0d and %0d", width, irq[3], records_seen.size(), first.size(), second.size());
    if (must_finish && irq[3]) begin
      fail($sformatf("width %0d: a full list overran the matcher at or above the narrowest width", width));
    end
    if (irq[3] == 0 && records_seen.size() != first.size() + second.size()) begin
      fail($sformatf("width %0d: no MATCH_OVERRUN, but %0d records instead of %0d", width, records_seen.size(), first.size() + second.size()));
    end
    check_record_prefix(first, second, first.size(), $sformatf("width %0d", width));
    expect_equal(irq & ~IRQ_MATCH_OVERRUN, IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_LIST_FULL, $sformatf("IRQ_STATUS after width %0d", width));
    ready_mode = READY_RANDOM;
  endtask

  // List of 256 in which every detection probes the most keys at TOLERANCE 0x80FF and every slot read
  // gives a passing candidate. The 64 rectangles of 32 x 50 px give every corner the codes (1310, 1024),
  // so that each detection probes ratio rows 0 to 16 and angle columns 7 to 9, whose 51 runs of four
  // slots are disjoint.
  task automatic worst_case_catalog(output logic [31:0] list[$]);
    int n1;
    int n2;
    int fr;
    int fa;
    int keys[$];
    int slot;
    int row;
    int column;
    int lowest;
    int highest;
    int fr_slot;
    int fa_slot;
    list.delete();
    for (int corner = 0; corner < LIST_WORDS; corner++) begin
      list.push_back(entry_at(128 * (corner / 4 % 8) + 20 + 32 * (corner % 2), 128 * (corner / 32) + 20 + 50 * (corner / 2 % 2),
                              0, 40));
    end
    match_model.clear();
    for (int index = 0; index < CATALOG_WORDS; index++) begin
      match_model.set_crater(index, 0);
    end
    match_model.triangle(list, list.size(), 0, n1, n2, fr, fa);
    match_model.probed_keys(fr, fa, 255, 128, keys);
    $display("worst list: codes %0d and %0d, %0d keys", fr, fa, keys.size());
    foreach (keys[k]) begin
      row = keys[k] / 16;
      column = keys[k] % 16;
      for (int p = 0; p < PROBE_DEPTH; p++) begin
        slot = match_model.probe_slot(keys[k], p);
        if (match_model.tri_hi[slot][31]) begin
          fail($sformatf("worst list: slot %0d lies in the runs of two probed keys", slot));
        end

        // codes of the key's own row and column, within the tolerance
        lowest = fr - 255;
        highest = fr + 255;
        while (cdm_match_model::ratio_row(lowest) < row) begin
          lowest++;
        end
        while (cdm_match_model::ratio_row(highest) > row) begin
          highest--;
        end
        fr_slot = $urandom_range(highest, lowest);
        lowest = fa - 128 > 128 * column ? fa - 128 : 128 * column;
        highest = fa + 128 < 128 * column + 127 ? fa + 128 : 128 * column + 127;
        fa_slot = $urandom_range(highest, lowest);
        match_model.tri_hi[slot] = {1'b1, 9'(keys[k]), 9'(slot), 9'((slot + 1) % CATALOG_WORDS), 4'd0};
        match_model.tri_lo[slot] = {9'((slot + 2) % CATALOG_WORDS), 11'(fr_slot), 11'(fa_slot), 1'b0};
      end
    end
    load_catalog();
  endtask

  // list_match
  task automatic test_list_match();
    top_image image;
    logic [31:0] full[$];
    logic [31:0] short_list[$];
    logic [31:0] list[$];
    logic [31:0] expected[$];
    logic [31:0] data;
    longint start;
    longint length;
    longint bound;
    longint arrivals[$];
    longint middle;
    int target;
    bit hold;
    int n1;
    int n2;
    int fr;
    int fa;
    int edge_corners;
    watchdog_cycles = 1500000;

    // 320 isolated peaks
    tables[0].drop_all();
    tables[0].set(0, 0, 0, 0);
    load_table(tables[0], 0);
    image = new(1024, 72);
    for (int row = 0; row <= 8; row += 2) begin
      for (int col = 0; col < 128; col += 2) begin
        void'(image.paint_cell(row, col, 0, 6 + (row + col) % 7));
      end
    end
    match_model.clear();
    load_catalog();
    program_frame(1024, 72, 4, 0);
    checked_frame(image, 1024, list);
    if (frame_model.detections_dropped() == 0) begin
      fail("the full-list frame did not overfill the list");
    end

    // Narrowest width and below. A tolerance of 16 probes at most four keys, so that a list of 256 takes
    // at most 16,900 cycles, which the frames of 109 pixels leave.
`ifdef CDM_MATCH_RULES_1_0
    set_tolerance(255, 255);
`else
    set_tolerance(16, 16);
`endif
    narrowest_case(109, 1);
    narrowest_case(108, 0);
    tables[1].circles(0);
    load_table(tables[1], 1);

`ifdef CDM_MATCH_RULES_1_0
    // full-list match length
    random_full_list(full);
    void'(catalog_from_list(full));
    load_catalog();
    set_tolerance(255, 255);
`else
    // worst full list at TOLERANCE 0x80FF
    worst_case_catalog(full);
    set_tolerance(255, 128);
`endif
    load_list(full);
    ready_mode = READY_HIGH;
    write_reg(ADDR_IRQ_ENABLE, IRQ_MATCH_DONE);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    start = pix_cycle;
    wait (match_irq === 1'b1 || pix_cycle - start > 400000);
    length = pix_cycle - start;
    foreach (record_cycles[index]) begin
      arrivals.push_back(record_cycles[index] - start);
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    drain_east();
    check_records(full, full.size());
    bound = match_model.cycle_bound(full.size());
    $display("FIGURE full_list_match_cycles %0d", length);
    $display("full list: %0d records, %0d slot reads, %0d candidates, bound %0d cycles", records_seen.size(),
             match_model.slot_reads, match_model.candidates, bound);
`ifdef CDM_MATCH_RULES_1_0
    if (length > 16922) begin
      fail($sformatf("a full list took %0d cycles, over the worst case of 16,922", length));
    end
`else
    if (length > bound) begin
      fail($sformatf("a full list took %0d cycles, over the bound of %0d", length, bound));
    end
    if (bound != 157768) begin
      fail($sformatf("the worst list has a bound of %0d cycles, not the specification's 157,768", bound));
    end
    if (records_seen.size() != LIST_WORDS) begin
      fail($sformatf("the worst list gave %0d records, one per detection expected", records_seen.size()));
    end
`endif

    // overrun below that length
`ifdef CDM_MATCH_RULES_1_0
    overrun_case(full, int'(length / 72) - LINE_BLANK - 8, 1);
`else
    overrun_case(full, 256, 1);

    // Aborts in the middle of a detection's probes, half way between two records of the run above. The
    // record held for that detection is dropped, and those already in the east FIFO are delivered, which
    // in every other round are all of them, since match_ready stays low until the abort.
    load_list(full);
    match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, expected);
    for (int round = 0; round < 6 && arrivals.size() >= 64; round++) begin
      hold = round % 2 == 0;
      target = hold ? 1 + $urandom_range(3) : 5 + $urandom_range(58);
      middle = (arrivals[target - 1] + arrivals[target]) / 2;
      ready_mode = hold ? READY_LOW : READY_HIGH;
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      forget_records();
      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
      start = pix_cycle;
      pix_wait(int'(middle - (pix_cycle - start)));
      write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
      ready_mode = READY_HIGH;
      wait_status_clear(STATUS_MATCH_BUSY, 2000, "matcher aborted in a probe");
      drain_east();
      $display("abort in the probes of detection %0d, match_ready %0s: %0d records delivered", target,
               hold ? "held low" : "high", records_seen.size());
      if (records_seen.size() != target) begin
        fail($sformatf("abort in the probes of detection %0d: %0d records delivered, expected %0d", target,
                       records_seen.size(), target));
      end
      for (int index = 0; index < records_seen.size() && index < expected.size(); index++) begin
        if (records_seen[index] !== expected[index]) begin
          fail($sformatf("abort in the probes of detection %0d: record %0d is 0x%08h, model 0x%08h", target, index,
                         records_seen[index], expected[index]));
          break;
        end
      end
      check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort in a probe");
      check_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE, 32'h0, "MATCH_DONE after an abort in a probe");
    end

    // the same list without a candidate, bound by its 52,224 slot reads alone
    for (int slot = 0; slot < CATALOG_WORDS; slot++) begin
      match_model.tri_hi[slot] = '0;
    end
    load_catalog();
    checked_match(full, "the worst list without a candidate", length);
    bound = match_model.cycle_bound(full.size());
    $display("full list without a candidate: %0d cycles, bound %0d", length, bound);
    if (length > bound || bound != 53064) begin
      fail($sformatf("the full list without a candidate took %0d cycles against a bound of %0d, stated 53,064", length, bound));
    end

    // Sixteen of those rectangles leaned by one pixel, still without a candidate. Their obtuse corners
    // get the angle code 1023, so that at TA = 128 the window ends on code 1151, the last of column 8.
    // A window that reached a few codes further would read all of column 9 as well, 68 slots a corner,
    // and only the time shows it.
    short_list.delete();
    for (int corner = 0; corner < 64; corner++) begin
      short_list.push_back(entry_at(128 * (corner / 4 % 8) + 20 + 32 * (corner % 2) + corner / 2 % 2,
                                    128 * (corner / 32) + 20 + 50 * (corner / 2 % 2), 0, 40));
    end
    edge_corners = 0;
    foreach (short_list[index]) begin
      match_model.triangle(short_list, short_list.size(), index, n1, n2, fr, fa);
      if ((fa + tolerance_angle) % 128 >= 124 && fa + tolerance_angle < 15 * 128) begin
        edge_corners++;
      end
    end
    if (edge_corners != 32 || tolerance_angle[2]) begin
      fail($sformatf("the leaned list has %0d windows ending just below a column edge at TA %0d, 32 expected",
                     edge_corners, tolerance_angle));
    end
    load_list(short_list);
    checked_match(short_list, "the leaned list", length);
    bound = match_model.cycle_bound(short_list.size());
    $display("leaned list: %0d cycles, %0d slot reads, bound %0d", length, match_model.slot_reads, bound);
    if (length > bound) begin
      fail($sformatf("the leaned list took %0d cycles against a bound of %0d", length, bound));
    end
`endif
    ready_mode = READY_RANDOM;

    // stalled matcher
    random_full_list(full);
    short_list = full[0:23];
    load_matcher(short_list);
    match_model.run(short_list, short_list.size(), tolerance_ratio, tolerance_angle, expected);
    ready_mode = READY_LOW;
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    pix_wait(4000);
    check_reg(ADDR_STATUS, STATUS_MATCH_BUSY, STATUS_MATCH_BUSY, "STATUS with match_ready held low");
    read_reg(TRI_LO_BASE + 16'h20, data, 1);
    write_reg(TRI_HI_BASE + 16'h20, 32'h0, 1);
    read_reg(CRATER_BASE, data, 1);
    read_reg(LIST_BASE, data, 1);
    write_reg(ADDR_LIST_COUNT, 32'h3, 1);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START, 1);
    check_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE, 32'h0, "MATCH_DONE of a stalled match");
    write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
    wait_status_clear(STATUS_MATCH_BUSY, 2000, "aborted matcher");
    check_reg(TRI_LO_BASE + 16'h20, 32'hFFFF_FFFF, tri_lo_shadow[8], "TRI_LO after MATCH_ABORT");
    check_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE, 32'h0, "MATCH_DONE after MATCH_ABORT");
    ready_mode = READY_RANDOM;
    drain_east();
    if (records_seen.size() == 0 || records_seen.size() > MATCH_FIFO_DEPTH + 4) begin
      fail($sformatf("%0d records delivered after an abort, expected the east FIFO's contents", records_seen.size()));
    end
    for (int index = 0; index < records_seen.size() && index < expected.size(); index++) begin
      if (records_seen[index] !== expected[index]) begin
        fail($sformatf("record %0d after an abort is 0x%08h, model 0x%08h", index, records_seen[index], expected[index]));
        break;
      end
    end
    check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort");
  endtask

  // crater within 8 px of a detection, or -1
  function automatic int owner_of(top_image image, logic [31:0] entry);
    real dx;
    real dy;
    int owner;
    owner = -1;
    foreach (image.craters[crater]) begin
      dx = real'(match_model.position_x(entry)) - image.craters[crater].center_x;
      dy = real'(match_model.position_y(entry)) - image.craters[crater].center_y;
      if (dx * dx + dy * dy <= 64.0) begin
        owner = crater;
      end
    end
    return owner;
  endfunction

  // records whose crater A is not the crater of their detection
  function automatic int wrong_records(top_image image, logic [31:0] list[$]);
    int wrong;
    wrong = 0;
    foreach (records_seen[record]) begin
      if (records_seen[record][31:24] >= list.size()
          || owner_of(image, list[records_seen[record][31:24]]) != int'(records_seen[record][23:15])) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // one match of the loaded list with match_ready high, checked against the model
  task automatic checked_match(logic [31:0] list[$], string what, output longint length);
    longint start;
    ready_mode = READY_HIGH;
    write_reg(ADDR_IRQ_ENABLE, IRQ_MATCH_DONE);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    start = pix_cycle;
    wait (match_irq === 1'b1 || pix_cycle - start > 400000);
    length = pix_cycle - start;
    if (match_irq !== 1'b1) begin
      fail({"no MATCH_DONE of ", what});
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    drain_east();
    check_records(list, list.size());
    ready_mode = READY_RANDOM;
  endtask

  // Bench field 38 of the reference model, as drawn there (bin, then the draws of x and y out of 1,000).
  // Its detection at (28,68) of bin 1 finds the neighbors of its crater swapped (design review, M3).
  function automatic top_image swapped_field();
    int draws[16][3];
    int radius;
    top_image image;
    draws = '{'{5, 431, 439}, '{5, 104, 67}, '{2, 714, 474}, '{4, 931, 702}, '{0, 120, 790}, '{3, 270, 706},
              '{0, 30, 941}, '{3, 818, 6}, '{1, 21, 542}, '{0, 548, 709}, '{0, 375, 48}, '{0, 684, 926},
              '{2, 2, 38}, '{0, 812, 920}, '{3, 611, 215}, '{1, 164, 962}};
    image = new(512, 128);
    foreach (draws[index]) begin
      radius = bin_radius(draws[index][0]);
      image.add_crater(real'(radius + 2) + real'(draws[index][1]) / 1000.0 * real'(512 - 2 * radius - 5),
                       real'(radius + 2) + real'(draws[index][2]) / 1000.0 * real'(127 - 2 * radius - 5), draws[index][0]);
    end
    return image;
  endfunction

  // class of a bin in the other product's scale, six pixels a bin at twelve bins and four otherwise
  function automatic int other_scale_class(int bin);
    int other_step;
    int other_class;
    other_step = TOTAL_BINS == 8 ? 4 : 6;
    other_class = (BIN_STEP * bin + other_step / 2) / other_step;
    return other_class < (1 << BIN_W) ? other_class : (1 << BIN_W) - 1;
  endfunction

  // A crater of about 40 px, bin 8 at twelve bins and class 5 in the eight-bin scale, with its two
  // nearest neighbors. The catalog in the build's scale matches it, and the same catalog with the classes
  // of the other scale fails the class check.
  task automatic class_scale_case();
    top_image image;
    logic [31:0] list[$];
    int big_bin;
    int big;
    longint length;
    int records;
    big_bin = (32 + BIN_STEP / 2) / BIN_STEP;
    image = new(256, 128);
    image.add_crater(64.0, 64.0, big_bin);
    image.add_crater(140.0, 40.0, 1);
    image.add_crater(130.0, 100.0, 2);
    image.add_crater(200.0, 60.0, 3);
    image.add_crater(220.0, 110.0, 0);
    crater_catalog(image);
    program_frame(256, 128, 40, 0);
    checked_frame(image, 1024, list);
    big = -1;
    foreach (list[index]) begin
      if (owner_of(image, list[index]) == 0 && bin_of(list[index]) == big_bin) begin
        big = index;
      end
    end
    records = 0;
    foreach (records_seen[record]) begin
      records += records_seen[record][31:24] == 8'(big) && records_seen[record][23:15] == 9'd0;
    end
    $display("class scale: detection %0d of the %0d px crater in bin %0d, %0d records in the scale of the build", big,
             bin_radius(big_bin), big_bin, records);
    if (big < 0 || records != 1) begin
      fail($sformatf("the %0d px crater of bin %0d has detection %0d and %0d records in the scale of the build",
                     bin_radius(big_bin), big_bin, big, records));
    end

    // classes of the other scale, which the two-bit class field of one bin cannot tell apart
    if (other_scale_class(big_bin) <= big_bin + 1 && other_scale_class(big_bin) >= big_bin - 1) begin
      $display("class scale: class %0d in the other scale fits the class field as %0d, not checked",
               (BIN_STEP * big_bin + 3) / 6, other_scale_class(big_bin));
      return;
    end
    foreach (image.craters[crater]) begin
      match_model.set_crater(crater, other_scale_class(image.craters[crater].bin));
    end
    load_catalog();
    checked_match(list, "a catalog in the other scale", length);
    records = 0;
    foreach (records_seen[record]) begin
      records += records_seen[record][31:24] == 8'(big);
    end
    $display("class scale: class %0d in the other scale, %0d records of %0d", other_scale_class(big_bin), records,
             records_seen.size());
    if (records != 0) begin
      fail($sformatf("the %0d px crater matched a catalog whose class %0d is in the other scale", bin_radius(big_bin),
                     other_scale_class(big_bin)));
    end
  endtask

  task automatic swapped_case();
    top_image image;
    logic [31:0] list[$];
    logic [31:0] expected[$];
    int index;
    int crater;
    int found;
    image = swapped_field();
    crater_catalog(image);
    checked_frame(image, 1024, list);
    index = -1;
    foreach (list[entry]) begin
      if (match_model.position_x(list[entry]) == 28 && match_model.position_y(list[entry]) == 68 && bin_of(list[entry]) == 1) begin
        index = entry;
      end
    end
    if (index < 0) begin
      fail("field 38 has no detection at (28,68) of bin 1");
    end else begin
      crater = owner_of(image, list[index]);
      found = 0;
      foreach (records_seen[record]) begin
        found += records_seen[record][31:24] == 8'(index) && int'(records_seen[record][23:15]) == crater;
      end
      if (found != 1) begin
        fail($sformatf("detection %0d at (28,68) has %0d records of its crater %0d", index, found, crater));
      end
      match_model.swapped_classes = 0;
      match_model.run(list, list.size(), tolerance_ratio, tolerance_angle, expected);
      match_model.swapped_classes = 1;
      foreach (expected[record]) begin
        if (expected[record][31:24] == 8'(index)) begin
          fail("the detection at (28,68) matches without the swapped classes");
        end
      end
      $display("swapped neighbors: detection %0d at (28,68) matched to its crater %0d", index, crater);
    end
  endtask

  // catalog
  task automatic test_catalog();
    top_image image;
    scene_random draws;
    logic [31:0] list[$];
    logic [31:0] points[$];
    logic [31:0] truth[$];
    int matched;
    int wrong;
    int records;
    int wrong_total;
    real rate;
    real worst_rate;
    int n1;
    int n2;
    int fr;
    int fa;
    int key;
    int inserted;
    int found;
    int decoys;
    int index;
    int crater;
    bit real_in[int];
    logic [31:0] expected[$];
    int row_first[32];
    int row_last[32];
    longint length;
    int tolerances[6];
    int wrapped;
    watchdog_cycles = 1500000;

    // Fields of 16 craters of radius 8 to 38 px against a catalog of their rounded true centers. The
    // circle tables make each crater vote in every bin as a ring of BIN_STEP px per bin apart, and a
    // threshold of 24 keeps those rings out of the list.
    circle_tables(0);
`ifdef CDM_MATCH_RULES_1_0
    set_tolerance(255, 255);
`else
    set_tolerance(255, 128);
`endif
    worst_rate = 100.0;
    records = 0;
    wrong_total = 0;
    for (int field = 1; field <= 4; field++) begin
      draws = new(field);
      image = crater_image(512, 128, 16, 30 / BIN_STEP, 0, 127, draws);
      crater_catalog(image);
      program_frame(512, 128, 24, 0);
      checked_frame(image, 1024, list);
      matched = matched_craters(image, list);
      wrong = wrong_records(image, list);
      rate = 100.0 * real'(matched) / real'(image.craters.size());
      worst_rate = rate < worst_rate ? rate : worst_rate;
      records += records_seen.size();
      wrong_total += wrong;
      $display("catalog field %0d: %0d of %0d craters matched, %0d detections, %0d of %0d records wrong", field, matched,
               image.craters.size(), list.size(), wrong, records_seen.size());
      if (matched == 0) begin
        fail($sformatf("no crater of catalog field %0d was matched", field));
      end
    end
    $display("FIGURE match_rate_pct %0.1f", worst_rate);
    $display("FIGURE wrong_record_pct %0.1f", records == 0 ? 0.0 : 100.0 * real'(wrong_total) / real'(records));

    // a catalog is matched in the bin scale of its product alone
    class_scale_case();

`ifndef CDM_MATCH_RULES_1_0
    // the near-isosceles case, matched only with the classes of its neighbors swapped, as the model drew
    // it in the eight-bin scale
    if (TOTAL_BINS == 8) begin
      swapped_case();
    end
`endif

    // decoys ahead of true triangles
    points.delete();
    while (points.size() < 40) begin
      points.push_back(entry_at(100 + $urandom_range(400), 100 + $urandom_range(400), $urandom_range(TOTAL_BINS - 1), 40));
    end
    match_model.clear();
    foreach (points[point]) begin
      match_model.set_crater(point, bin_of(points[point]));
      match_model.set_crater(100 + point, (bin_of(points[point]) + TOTAL_BINS / 2) % TOTAL_BINS);
    end
    decoys = 0;
    foreach (points[point]) begin
      match_model.triangle(points, points.size(), point, n1, n2, fr, fa);
      key = match_model.triangle_key(fr, fa);
      if (point % 2 == 0) begin
        decoys += match_model.insert_triangle(key, point, n1, n2, (fr + 700) % 2048, fa);
      end else begin
        decoys += match_model.insert_triangle(key, 100 + point, n1, n2, fr, fa);
      end
    end
    inserted = 0;
    foreach (points[point]) begin
      match_model.triangle(points, points.size(), point, n1, n2, fr, fa);
      if (match_model.insert_triangle(match_model.triangle_key(fr, fa), point, n1, n2, fr, fa)) begin
        real_in[point] = 1;
        inserted++;
      end
    end
    load_catalog();
    set_tolerance(4, 4);
    load_list(points);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    wait_irq(IRQ_MATCH_DONE, 200000, "MATCH_DONE of the colliding catalog");
    drain_east();
    check_records(points, points.size());
    found = 0;
    foreach (real_in[point]) begin
      foreach (records_seen[record]) begin
        if (records_seen[record][31:24] == 8'(point) && records_seen[record][23:15] == 9'(point)) begin
          found++;
          break;
        end
      end
    end
    $display("colliding keys: %0d decoys, %0d triangles stored, %0d found", decoys, inserted, found);
    if (found != inserted || inserted < 30) begin
      fail($sformatf("%0d of %0d stored triangles found among colliding keys", found, inserted));
    end

    // every slot holds a valid triangle of the key whose home it is, with the codes of the middle of that
    // key's row and column, so that adjacent slots give different records
    foreach (row_first[row]) begin
      row_first[row] = -1;
    end
    for (int code = 0; code <= RATIO_MAX; code++) begin
      if (row_first[cdm_match_model::ratio_row(code)] < 0) begin
        row_first[cdm_match_model::ratio_row(code)] = code;
      end
      row_last[cdm_match_model::ratio_row(code)] = code;
    end
    match_model.clear();
    for (int home = 0; home < CATALOG_WORDS; home++) begin
      for (int slot_key = 0; slot_key < CATALOG_WORDS; slot_key++) begin
        if (cdm_match_model::home_slot(slot_key) == home) begin
          key = slot_key;
        end
      end
      match_model.tri_hi[home] = {1'b1, 9'(key), 9'(home % 8), 9'd0, 4'd0};
      match_model.tri_lo[home] = {9'd0, 11'((row_first[key / 16] + row_last[key / 16]) / 2), 11'((key % 16) * 128 + 64), 1'b0};
    end
    for (int crater_index = 0; crater_index < 8; crater_index++) begin
      match_model.set_crater(crater_index, 0);
    end
    load_catalog();
    points.delete();
    while (points.size() < 24) begin
      points.push_back(entry_at(100 + $urandom_range(400), 100 + $urandom_range(400), 0, 40));
    end
    set_tolerance(255, 255);
    load_list(points);
    match_model.run(points, points.size(), tolerance_ratio, tolerance_angle, expected);
    checked_match(points, "a full catalog", length);
    $display("full catalog: %0d records in %0d cycles", records_seen.size(), length);

    // aborts while the matcher probes, after which only records already found may leave,
    // in every other round with records waiting in the east FIFO
    for (int round = 0; round < 32; round++) begin
      ready_mode = READY_HIGH;
      forget_records();
      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
      pix_wait($urandom_range(int'(length)));
      if (round % 2 == 1) begin
        ready_mode = READY_LOW;
        pix_wait($urandom_range(40));
      end
      write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
      pix_wait($urandom_range(20));
      ready_mode = READY_HIGH;
      wait_status_clear(STATUS_MATCH_BUSY, 2000, "aborted matcher");
      drain_east();
      if (records_seen.size() > expected.size()) begin
        fail($sformatf("%0d records after an abort, more than the %0d of a whole run", records_seen.size(), expected.size()));
      end
      for (int record = 0; record < records_seen.size() && record < expected.size(); record++) begin
        if (records_seen[record] !== expected[record]) begin
          fail($sformatf("abort %0d: record %0d is 0x%08h, model 0x%08h", round, record, records_seen[record], expected[record]));
          break;
        end
      end
      check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort");
    end
    ready_mode = READY_RANDOM;

`ifndef CDM_MATCH_RULES_1_0
    // Craters at (307,302), (339,296) and (328,328) detected within 3 px move the ratio code of the first
    // by 297, beyond any ratio tolerance, so its detection gets no record at any setting.
    truth = '{entry_at(307, 302, 0, 0), entry_at(339, 296, 0, 0), entry_at(328, 328, 0, 0)};
    points = '{entry_at(308, 300, 0, 40), entry_at(340, 299, 0, 40), entry_at(331, 331, 0, 40)};
    catalog_for(truth);
    load_list(points);
    for (int ratio = 0; ratio < 256; ratio += 15) begin
      for (int angle = 0; angle < 256; angle += 15) begin
        match_model.run(points, points.size(), ratio, angle, expected);
        foreach (expected[record]) begin
          if (expected[record][31:24] == 0) begin
            fail($sformatf("the model gives the detection at (308,300) a record at tolerance %0d/%0d", ratio, angle));
          end
        end
      end
    end
    tolerances = '{16'h0808, 16'h80FF, 16'hFFFF, 16'hFF00, 16'h00FF, 16'h4040};
    foreach (tolerances[setting]) begin
      set_tolerance(tolerances[setting] % 256, tolerances[setting] / 256);
      checked_match(points, "the triangle beyond the ratio tolerance", length);
      foreach (records_seen[record]) begin
        if (records_seen[record][31:24] == 0) begin
          fail($sformatf("the detection at (308,300) has a record at TOLERANCE 0x%04h", tolerances[setting]));
        end
      end
      $display("triangle beyond the ratio tolerance: %0d records at TOLERANCE 0x%04h, none of the detection at (308,300)",
               records_seen.size(), tolerances[setting]);
    end

    // Keys 83, 166 and 249 have home slots 511, 510 and 509, so their runs wrap to slots 0 to 2. Seven
    // triangles of those keys, three, two and two, compete for the six slots of the runs, and a chain of
    // moves is needed to place the fifth. Each lies at the first corner of a lone triangle of craters.
    begin
      int shapes[7][4];
      shapes = '{'{18, 2, -25, 18}, '{29, 3, -34, -36}, '{-11, 23, 40, -17}, '{31, -4, -13, 45}, '{-26, -12, -1, 43},
                 '{-20, 21, -37, -12}, '{33, -3, 23, 38}};
      points.delete();
      for (int corner = 0; corner < 3; corner++) begin
        foreach (shapes[shape]) begin
          points.push_back(entry_at(100 + 200 * (shape % 5) + (corner == 0 ? 0 : shapes[shape][2 * corner - 2]),
                                    150 + 250 * (shape / 5) + (corner == 0 ? 0 : shapes[shape][2 * corner - 1]), 0, 40));
        end
      end
    end
    match_model.clear();
    inserted = catalog_from_list(points);
    load_catalog();
    load_list(points);
    set_tolerance(255, 128);
    checked_match(points, "runs past slot 511", length);
    wrapped = 0;
    foreach (records_seen[record]) begin
      wrapped += records_seen[record][14:6] <= 2;
    end
    $display("runs past slot 511: %0d of %0d triangles stored, %0d records in slots 0 to 2", inserted, points.size(), wrapped);
    if (inserted != points.size() - 1 || wrapped != 3) begin
      fail($sformatf("runs past slot 511: %0d triangles stored and %0d records in slots 0 to 2, expected %0d and 3",
                     inserted, wrapped, points.size() - 1));
    end
`endif

    // Dense catalog of 256 craters of radius 8 to 56 px in 1,024 x 1,024, looked up with its own craters
    // as the list. Radius 56 px takes the class of the last bin, the largest that the crater table holds.
    draws = new(1001);
    image = new(1024, 1024);
    image.crater_field(LIST_WORDS, TOTAL_BINS, 0, 1023, draws, 20000);
    points.delete();
    foreach (image.craters[dense]) begin
      points.push_back(entry_at(round_real(image.craters[dense].center_x), round_real(image.craters[dense].center_y),
                                image.craters[dense].bin < TOTAL_BINS ? image.craters[dense].bin : TOTAL_BINS - 1, 0));
    end
    match_model.clear();
    inserted = catalog_from_list(points);
    load_catalog();
    load_list(points);
    set_tolerance(255, 128);
    checked_match(points, "the dense catalog", length);
    found = 0;
    foreach (records_seen[record]) begin
      found += records_seen[record][31:24] == records_seen[record][23:15];
    end
    $display("FIGURE catalog_loss_pct %0.1f", 100.0 * real'(points.size() - found) / real'(points.size()));
    $display("dense catalog: %0d craters, %0d triangles stored, %0d found at their own crater, %0d cycles against a bound of %0d",
             points.size(), inserted, found, length, match_model.cycle_bound(points.size()));
`ifndef CDM_MATCH_RULES_1_0
    if (length > match_model.cycle_bound(points.size())) begin
      fail($sformatf("the dense list took %0d cycles, over its bound of %0d", length, match_model.cycle_bound(points.size())));
    end
`endif
  endtask

  // retire_cases
  localparam int DIRECT_DIRS = TOTAL_BINS > 8 ? TOTAL_BINS : 8;
  localparam int SATURATED_BIN = 5 % TOTAL_BINS;
  localparam int SATURATING_DIR = DIRECT_DIRS + 1;

  task automatic test_retire_cases();
    top_image image;
    logic [31:0] list[$];
    int lower_cells[4][2];
    int top_cells[8][4];
    int entry;
    bit found;
    watchdog_cycles = 500000;
    lower_cells = '{'{4, 16}, '{4, 24}, '{4, 28}, '{6, 16}};

    // direction d votes for bin d, modulo the bin count
    tables[0].drop_all();
    for (int dir = 0; dir < DIRECT_DIRS; dir++) begin
      tables[0].set(dir % TOTAL_BINS, dir, 0, 0);
    end

    // saturating bin
    tables[0].set(SATURATED_BIN, SATURATING_DIR, 0, 0);
    tables[0].set(SATURATED_BIN, SATURATING_DIR + 1, 8, 0);
    tables[0].set(SATURATED_BIN, SATURATING_DIR + 2, -8, 0);
    tables[0].set(SATURATED_BIN, SATURATING_DIR + 3, 0, 8);
    tables[0].set(SATURATED_BIN, SATURATING_DIR + 4, 0, -8);
    load_table(tables[0], 0);
    match_model.clear();
    load_catalog();
    image = new(256, 96);

    // interleaved maxima
    for (int col = 0; col < 32; col++) begin
      void'(image.paint_cell(1, col, col % 2, 8 + $urandom_range(30)));
    end

    // L-shaped plateau of bin 2
    void'(image.paint_cell(4, 6, 2, 30));
    void'(image.paint_cell(5, 4, 2, 30));
    void'(image.paint_cell(5, 5, 2, 30));

    // upper row cleared earlier
    void'(image.paint_cell(7, 10, 3, 20));
    void'(image.paint_cell(8, 10, 3, 40));
    void'(image.paint_cell(9, 10, 3, 12));
    void'(image.paint_cell(8, 9, 3, 10));
    void'(image.paint_cell(8, 11, 3, 25));

    // two bins, adjacent rows
    void'(image.paint_cell(7, 20, 4, 30));
    void'(image.paint_cell(8, 20, 6, 35));
    void'(image.paint_cell(7, 26, 4, 33));
    void'(image.paint_cell(8, 27, 6, 33));

    // saturated peak
    void'(image.paint_cell(10, 14, SATURATING_DIR, 64));
    void'(image.paint_cell(10, 13, SATURATING_DIR + 1, 64));
    void'(image.paint_cell(10, 15, SATURATING_DIR + 2, 64));
    void'(image.paint_cell(9, 14, SATURATING_DIR + 3, 64));
    void'(image.paint_cell(11, 14, SATURATING_DIR + 4, 64));

    // stronger hits of the row above two and three columns away
    void'(image.paint_cell(3, 14, 2, 30));
    void'(image.paint_cell(4, 16, 5, 20));
    void'(image.paint_cell(3, 21, 1, 30));
    void'(image.paint_cell(4, 24, 3, 20));
    void'(image.paint_cell(3, 30, 0, 28));
    void'(image.paint_cell(4, 28, 4, 18));
    void'(image.paint_cell(5, 19, 6, 30));
    void'(image.paint_cell(6, 16, 7, 22));

    // frame corners
    void'(image.paint_cell(0, 0, 7, 20));
    void'(image.paint_cell(11, 31, 7, 22));
    void'(image.paint_cell(11, 0, 0, 15));
    program_frame(256, 96, 8, 0);
    checked_frame(image, 1024, list);
    foreach (lower_cells[place]) begin
      found = 0;
      foreach (list[index]) begin
        if (list[index][31:25] == 7'(lower_cells[place][0]) && list[index][24:18] == 7'(lower_cells[place][1])) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("no detection at row %0d column %0d beside a stronger hit of the row above", lower_cells[place][0],
                       lower_cells[place][1]));
      end
    end

    // random sparse fields
    for (int frame = 0; frame < 2; frame++) begin
      image = new(256, 96);
      for (int spot = 0; spot < 90; spot++) begin
        void'(image.paint_cell($urandom_range(11), $urandom_range(31), $urandom_range(DIRECT_DIRS - 1), 1 + $urandom_range(40)));
      end
      program_frame(256, 96, frame == 0 ? 6 : 0, 0);
      checked_frame(image, 1024, list);
    end

    // lines of one pixel, where the first pixel also ends its line
    image = new(1, 40);
    for (int y = 0; y < 40; y++) begin
      image.set_edge(0, y, (y / 8 + y % 2) % TOTAL_BINS);
    end
    program_frame(1, 40, 2, 0);
    checked_frame(image, 1024, list);

    // a frame of one line
    image = new(48, 1);
    for (int x = 0; x < 48; x++) begin
      image.set_edge(x, 0, x / 8);
    end
    program_frame(48, 1, 1, 0);
    checked_frame(image, 1024, list);

    // Maxima of the four last bins, bins 8 to 11 at twelve bins, each on an even and an odd column, in
    // rows 64 to 70, where the row field's top bit is set. Row, column, bin and count of each.
    top_cells = '{'{64, 0, TOTAL_BINS - 4, 21}, '{64, 2, TOTAL_BINS - 3, 17}, '{66, 1, TOTAL_BINS - 2, 19},
                  '{66, 3, TOTAL_BINS - 1, 23}, '{68, 0, TOTAL_BINS - 2, 14}, '{68, 2, TOTAL_BINS - 1, 12},
                  '{70, 1, TOTAL_BINS - 4, 16}, '{70, 3, TOTAL_BINS - 3, 25}};
    image = new(32, 568);
    foreach (top_cells[spot]) begin
      void'(image.paint_cell(top_cells[spot][0], top_cells[spot][1], top_cells[spot][2], top_cells[spot][3]));
    end
    program_frame(32, 568, 4, 0);
    checked_frame(image, 1024, list);
    foreach (top_cells[spot]) begin
      entry = -1;
      foreach (list[index]) begin
        if (list[index][31:25] == 7'(top_cells[spot][0]) && list[index][24:18] == 7'(top_cells[spot][1])) begin
          entry = index;
        end
      end
      if (entry < 0) begin
        fail($sformatf("no detection of bin %0d at row %0d column %0d", top_cells[spot][2], top_cells[spot][0],
                       top_cells[spot][1]));
      end else if (bin_of(list[entry]) != top_cells[spot][2] || list[entry][7:0] != 8'(top_cells[spot][3])) begin
        fail($sformatf("detection at row %0d column %0d is 0x%08h, bin %0d count %0d painted", top_cells[spot][0],
                       top_cells[spot][1], list[entry], top_cells[spot][2], top_cells[spot][3]));
      end
    end
    if (list.size() != 8) begin
      fail($sformatf("%0d detections of the last four bins, 8 painted", list.size()));
    end
  endtask

  // previous frame's results
  task automatic check_overlapped(cdm_frame_model model);
    logic [31:0] list[$];
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 60000, "end of the previous frame");
    drain_east();
    check_list(model, list);
    check_records(list, list.size());
    check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE, "IRQ_STATUS between back-to-back frames");
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_MATCH_DONE);
    forget_records();
  endtask

  // banks
  task automatic test_banks();
    top_image images[3];
    cdm_frame_model models[3];
    logic [31:0] list[$];
    watchdog_cycles = 500000;

    // bank 1 radii reversed
    tables[0].circles(0);
    foreach (tables[1].offsets[bin, dir]) begin
      tables[1].offsets[bin][dir] = circle_offset(bin_radius(TOTAL_BINS - 1 - bin), dir);
    end
    load_table(tables[0], 0);
    set_tolerance(96, 96);
    for (int frame = 0; frame < 3; frame++) begin
      images[frame] = crater_image(256, 96, 6, 4, 0, 95);
    end
    crater_catalog(images[0]);
    program_frame(256, 96, 16, 0);
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    models[0] = model_with_tables();

    // bank 0, bank 1 written
    fork
      send_frame(images[0], models[0]);
      begin
        load_table(tables[1], 1);
        write_reg(ADDR_CTRL, 32'h3);
        frame_bank = 1;
      end
    join
    models[0].finish(95);
    models[1] = model_with_tables();

    // bank 1 at minimum gap
    fork
      send_frame(images[1], models[1]);
      begin
        check_overlapped(models[0]);
        tables[0].circles(1);
        load_table(tables[0], 0);
        write_reg(ADDR_CTRL, 32'h1);
        frame_bank = 0;
      end
    join
    models[1].finish(95);
    models[2] = model_with_tables();

    // back to bank 0
    fork
      send_frame(images[2], models[2]);
      check_overlapped(models[1]);
    join
    models[2].finish(95);
    check_overlapped(models[2]);
    check_counters(models[2]);
    for (int frame = 0; frame < 3; frame++) begin
      $display("bank frame %0d: %0d detections", frame, models[frame].detections.size());
    end
  endtask

  // Table entries written and read back half by half, with an absent bin's bits read as 0. At three
  // bins the window reaches 0x1FFF, and an entry's halves must not alias each other or a neighbor.
  // Entries 2 to 5 take partitions 0 to 3 in turn, so that every partition's read path is seen.
  task automatic table_window();
    logic [31:0] words[$];
    logic [15:0] addresses[$];
    int part;
    int dir;
    int bank;
    for (int entry = 0; entry < 6; entry++) begin
      part = entry == 0 ? NUM_PARTS - 1 : entry == 1 ? NUM_PARTS / 2 : entry - 2;
      dir = entry == 0 ? DIRECTIONS - 1 : entry == 1 ? 0 : $urandom_range(DIRECTIONS - 1);
      bank = entry == 0 ? 1 : entry == 1 ? 0 : $urandom_range(1);
      for (int half = 0; half < TABLE_HALVES; half++) begin
        addresses.push_back(table_addr(part, dir, bank, half));
        words.push_back($urandom | 32'h8001_8001);
      end
    end
    foreach (addresses[index]) begin
      write_reg(addresses[index], words[index]);
    end
    foreach (addresses[index]) begin
      check_reg(addresses[index], 32'hFFFF_FFFF, words[index] & table_word_mask(index % TABLE_HALVES),
                $sformatf("table word at 0x%04h", addresses[index]));
    end
    check_reg(TABLE_END, 32'hFFFF_FFFF, words[TABLE_HALVES - 1] & table_word_mask(TABLE_HALVES - 1), "last word of the table window");
    check_reg(TABLE_BASE + (TABLE_END + 16'h4 - TABLE_BASE) / 2, 32'hFFFF_FFFF, words[TABLE_HALVES] & table_word_mask(0),
              "first word of partition 2");
    foreach (addresses[index]) begin
      write_reg(addresses[index], 32'h0);
    end
    check_reg(table_addr(NUM_PARTS - 1, DIRECTIONS - 1, 1), 32'hFFFF_FFFF, 0, "table word written back to 0");
  endtask

  // apb_errors
  task automatic test_apb_errors();
    register_t read_only[6];
    register_t read_write[6];
    logic [15:0] unmapped[12];
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] full[$];
    logic [31:0] short_list[$];
    logic [15:0] addr;
    int half;
    top_image image;
    bit error;
    watchdog_cycles = 600000;

    // reset values
    check_reset_values();

    // read-only registers
    read_only = '{'{ADDR_ID, 32'hFFFF_FFFF, "ID"}, '{ADDR_STATUS, 32'h3F, "STATUS"},
                  '{ADDR_VOTE_COUNT, 32'hFFFF_FFFF, "VOTE_COUNT"}, '{ADDR_DROP_COUNT, 32'hFFFF_FFFF, "DROP_COUNT"},
                  '{ADDR_MATCH_COUNT, 32'hFFFF_FFFF, "MATCH_COUNT"}, '{ADDR_BIST_STATUS, 32'hFFFF_FFFF, "BIST_STATUS"}};
    foreach (read_only[index]) begin
      read_reg(read_only[index].addr, previous);
      write_reg(read_only[index].addr, ~previous, 1);
      check_reg(read_only[index].addr, read_only[index].mask, previous, {read_only[index].name, " after a refused write"});
    end

    // unmapped addresses, 0x1800 to 0x1FFF among them below three bins
    unmapped = '{16'h0038, 16'h003C, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2400, 16'h3000, 16'h3FFC, 16'h5800, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      if (unmapped[index] >= TABLE_BASE && unmapped[index] <= TABLE_END) begin
        continue;
      end
      read_reg(unmapped[index], data, 1);
      write_reg(unmapped[index], $urandom, 1);
    end
    check_reset_values();

    // both halves of table entries, and the ends of the window
    table_window();

    // read-write registers
    read_write = '{'{ADDR_CTRL, 32'h3, "CTRL"}, '{ADDR_FRAME_SIZE, 32'h03FF_03FF, "FRAME_SIZE"},
                   '{ADDR_THRESHOLD, 32'hFF, "THRESHOLD"}, '{ADDR_TOLERANCE, 32'hFFFF, "TOLERANCE"},
                   '{ADDR_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE"}, '{ADDR_LIST_COUNT, 32'h1FF, "LIST_COUNT"}};
    for (int round = 0; round < 3; round++) begin
      foreach (read_write[index]) begin
        value = $urandom & read_write[index].mask;
        if (read_write[index].addr == ADDR_LIST_COUNT) begin
          value = $urandom_range(256);
        end
        if (read_write[index].addr == ADDR_IRQ_ENABLE) begin
          value = 0;
        end
        write_reg(read_write[index].addr | 16'(round), value);
        check_reg(read_write[index].addr | 16'(3 - round), read_write[index].mask, value, read_write[index].name);
      end
    end
    write_reg(ADDR_CTRL, 32'h0);

    // LIST_COUNT above 256
    write_reg(ADDR_LIST_COUNT, 32'd256);
    write_reg(ADDR_LIST_COUNT, 32'd257, 1);
    write_reg(ADDR_LIST_COUNT, 32'd511, 1);
    check_reg(ADDR_LIST_COUNT, 32'h1FF, 32'd256, "LIST_COUNT after refused writes");
    write_reg(ADDR_LIST_COUNT, 32'd0);

    // memory windows
    for (int round = 0; round < 8; round++) begin
      value = $urandom;
      half = $urandom_range(TABLE_HALVES - 1);
      addr = table_addr($urandom_range(3), $urandom_range(63), $urandom_range(1), half);
      write_reg(addr | 16'(round % 4), value);
      check_reg(addr | 16'((round + 1) % 4), 32'hFFFF_FFFF, value & table_word_mask(half), "offset table word");
      write_reg(LIST_BASE + 16'(4 * $urandom_range(255)) , value);
      addr = LIST_BASE + 16'(4 * $urandom_range(255));
      write_reg(addr, ~value);
      check_reg(addr | 16'(round % 4), 32'hFFFF_FFFF, ~value, "detection list word");
      addr = TRI_LO_BASE + 16'(4 * $urandom_range(511));
      write_reg(addr, value);
      check_reg(addr, 32'hFFFF_FFFF, value, "TRI_LO word");
      addr = TRI_HI_BASE + 16'(4 * $urandom_range(511));
      write_reg(addr, value ^ 32'h5A5A_5A5A);
      check_reg(addr, 32'hFFFF_FFFF, value ^ 32'h5A5A_5A5A, "TRI_HI word");
      addr = CRATER_BASE + 16'(4 * $urandom_range(511));
      write_reg(addr, value + 1);
      check_reg(addr, 32'hFFFF_FFFF, value + 1, "crater table word");
    end

    // pixel reset
    fork
      pulse_pix_reset(PIX_RESET_CYCLES);
      begin
        pix_wait(6);
        read_reg(ADDR_THRESHOLD, data, 1);
      end
    join

    // refused during the sweep
    write_reg(ADDR_COMMAND, COMMAND_BIST_START, 1);
    read_reg(TABLE_BASE, data, 1);
    write_reg(LIST_BASE, 32'h1, 1);
    read_reg(TRI_HI_BASE, data, 1);
    wait_sweep_end();
    check_reset_values();
    sample_memories_zero("after a reset");

    // stalled matcher
    circle_tables(0);
    random_full_list(full);
    short_list = full[0:31];
    void'(catalog_from_list(short_list));
    load_catalog();
    load_list(short_list);
    ready_mode = READY_LOW;
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    pix_wait(3000);
    check_reg(ADDR_STATUS, 32'h3F, STATUS_MATCH_BUSY, "STATUS of a stalled matcher");
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START, 1);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START | COMMAND_BIST_START, 1);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START | COMMAND_MATCH_ABORT, 1);
    check_reg(ADDR_STATUS, 32'h3F, STATUS_MATCH_BUSY, "STATUS after refused command words");
    write_reg(ADDR_LIST_COUNT, 32'd5, 1);
    read_reg(LIST_BASE + 16'h8, data, 1);
    read_reg(TRI_LO_BASE, data, 1);
    write_reg(TRI_HI_BASE, 32'h0, 1);
    read_reg(CRATER_BASE + 16'h4, data, 1);
    check_reg(table_addr(2, 9, 0, TABLE_HALVES - 1), 32'hFFFF_FFFF, table_shadow[2][9][0][TABLE_HALVES - 1],
              "offset table while the matcher runs");
    check_reg(ADDR_LIST_COUNT, 32'h1FF, 32'd32, "LIST_COUNT while the matcher runs");

    // abort releases memories
    write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
    wait_status_clear(STATUS_MATCH_BUSY, 2000, "aborted matcher");
    ready_mode = READY_RANDOM;
    drain_east();
    check_reg(TRI_LO_BASE + 16'(4 * 7), 32'hFFFF_FFFF, tri_lo_shadow[7], "TRI_LO after an abort");
    check_reg(LIST_BASE + 16'h8, 32'hFFFF_FFFF, short_list[2], "detection list after an abort");
    check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a refused BIST_START");

    // short list and interrupt
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    write_reg(ADDR_LIST_COUNT, 32'd2);
    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
    pix_wait(200);
    check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_MATCH_DONE, "IRQ_STATUS after a two-entry match");
    check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, 32'h0, "MATCH_COUNT after a two-entry match");
    pix_wait(4);
    if (match_irq !== 1'b0) begin
      fail("match_irq high with IRQ_ENABLE clear");
    end
    write_reg(ADDR_IRQ_ENABLE, 32'hFD);
    pix_wait(4);
    if (match_irq !== 1'b0) begin
      fail("match_irq high without an enabled status bit");
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h02);
    pix_wait(4);
    if (match_irq !== 1'b1) begin
      fail("match_irq low with MATCH_DONE enabled");
    end
    write_reg(ADDR_IRQ_STATUS, 32'hFD);
    check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_MATCH_DONE, "IRQ_STATUS after clearing other bits");
    write_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE);
    check_reg(ADDR_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after clearing MATCH_DONE");
    pix_wait(4);
    if (match_irq !== 1'b0) begin
      fail("match_irq high after its bit was cleared");
    end

    // merger owns the list
    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    image = crater_image(128, 96, 4, 3, 0, 95);
    program_frame(128, 96, 16, 0);
    fork
      begin
        send_lines(image, 0, 95, 128, 1, 1, null);

        // start inside the gap
        wait_gap(last_pixel_cycle, 300);
        send_lines(image, 0, 3, 128, 1, 0, null);
      end
      begin
        wait (current_line == 40);
        check_reg(ADDR_STATUS, 32'h3F, STATUS_FRAME_OPEN, "STATUS in a frame");
        read_reg(LIST_BASE, data);
        wait (current_line == 80);
        check_reg(ADDR_STATUS, STATUS_FRAME_OPEN | STATUS_LIST_MERGER, STATUS_FRAME_OPEN | STATUS_LIST_MERGER,
                  "STATUS after the first emitting pass");
        read_reg(LIST_BASE, data, 1);
        write_reg(ADDR_LIST_COUNT, 32'd1, 1);
        write_reg(ADDR_COMMAND, COMMAND_MATCH_START, 1);
        check_reg(ADDR_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS in a frame");
        if (match_irq !== 1'b0) begin
          fail("match_irq high in a frame");
        end
        wait (match_irq === 1'b1 || pix_cycle > watchdog_cycles);
        check_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, "FRAME_DONE behind match_irq");
      end
    join
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_FRAME_OVERRUN, 100000, "MATCH_DONE and FRAME_OVERRUN");
    drain_east();
    check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE | IRQ_FRAME_OVERRUN, "IRQ_STATUS after a start inside the gap");

    // FRAME_OVERRUN interrupt
    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_OVERRUN);
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_MATCH_DONE);
    pix_wait(4);
    if (match_irq !== 1'b1) begin
      fail("match_irq low with FRAME_OVERRUN enabled");
    end
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_OVERRUN);
    pix_wait(4);
    if (match_irq !== 1'b0) begin
      fail("match_irq high after FRAME_OVERRUN was cleared");
    end

    // refused during BIST
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_COMMAND, COMMAND_BIST_START);
    write_reg(ADDR_COMMAND, COMMAND_BIST_START, 1);
    write_reg(table_addr(3, 63, 1), 32'h1, 1);
    wait_irq(IRQ_BIST_DONE, 300000, "BIST_DONE");
    check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h1, "BIST_STATUS");
  endtask

  // sparse scenes
  localparam int SPOT_DIR = 5;

  // Offsets of the listed directions are dropped in every bin, and the other directions keep offset 0,
  // as after a clear sweep, since no edge pixel takes them. A reload after BIST then writes few words.
  function automatic top_table few_direction_table(int directions[$]);
    top_table source;
    source = new();
    foreach (source.offsets[bin, dir]) begin
      source.offsets[bin][dir] = 16'd0;
    end
    foreach (directions[index]) begin
      for (int bin = 0; bin < TOTAL_BINS; bin++) begin
        source.offsets[bin][directions[index]] = {DROP_DY, 8'd0};
      end
    end
    return source;
  endfunction

  function automatic bit line_has_edge(top_image image, int y);
    for (int x = 0; x < image.width; x++) begin
      if (image.is_edge(x, y)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a line without an edge pixel is sent as one pixel, which keeps the frame short
  task automatic send_short_lines(top_image image, int first_line, int last_line, int whole_line, bit sof_first,
                                  bit eof_last, cdm_frame_model model);
    int pixels;
    for (int y = first_line; y <= last_line; y++) begin
      pixels = y == whole_line || line_has_edge(image, y) ? image.width : 1;
      send_line(image, y, pixels, sof_first && y == first_line, eof_last && y == last_line, model);
      idle_pixels(LINE_BLANK);
    end
  endtask

  // detection list of an image under the loaded tables and frame settings
  function automatic void predicted_list(top_image image, ref logic [31:0] list[$]);
    cdm_frame_model model;
    model = model_with_tables();
    for (int y = 0; y < frame_height; y++) begin
      for (int x = 0; x < image.width; x++) begin
        if (image.is_edge(x, y)) begin
          model.add_pixel(x, y, 1, image.direction(x, y));
        end
      end
    end
    model.finish(frame_height - 1);
    list = model.detections;
  endfunction

  function automatic string entry_text(logic [31:0] entry);
    return $sformatf("r%0d c%0d k%0d", entry[31:25], entry[24:18], bin_of(entry));
  endfunction

  function automatic string list_text(logic [31:0] list[$]);
    string text;
    text = "";
    foreach (list[index]) begin
      text = {text, index == 0 ? "" : ", ", entry_text(list[index])};
    end
    return list.size() == 0 ? "empty" : text;
  endfunction

  // transfers placed against clk_apb
  real apb_rise_time = 0.0;
  longint irq_rise_cycle = -1;

  always @(posedge clk_apb) begin
    apb_rise_time = $realtime;
  end

  always @(posedge match_irq) begin
    if (irq_rise_cycle < 0) begin
      irq_rise_cycle = pix_cycle;
    end
  end

  // Idle cycles, 0 to 22, before a frame, that bring a clk_apb rising edge nearest to a given offset in
  // clk_pix periods from the edge that comes a given number of cycles after the frame start. At 8.695 ns,
  // 23 clk_pix periods are 15 ps short of ten clk_apb periods, so the choice places that edge to about
  // 0.45 ns. It is called just after a pixel cycle has been driven.
  task automatic place_apb_edge(input longint cycles, input real offset, output int delay, output real edge_time);
    real now_edge;
    real target;
    real nearest;
    real best;
    now_edge = $realtime - drive_delay;
    best = APB_PERIOD;
    delay = 0;
    edge_time = 0.0;
    for (int idle = 0; idle < 23; idle++) begin
      target = now_edge + (real'(idle) + real'(cycles) + offset) * pix_period;
      nearest = apb_rise_time + APB_PERIOD * $floor((target - apb_rise_time) / APB_PERIOD + 0.5);
      if ((nearest > target ? nearest - target : target - nearest) < best) begin
        best = nearest > target ? nearest - target : target - nearest;
        delay = idle;
        edge_time = nearest;
      end
    end
    if (best > 1.0) begin
      fail($sformatf("no frame start puts a clk_apb edge within 1 ns of the wanted time (%0.2f ns off)", best));
    end
  endtask

  // a transfer whose setup phase starts at the given clk_apb rising edge
  task automatic apb_at_edge(input real edge_time, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    bit aborted;
    if (edge_time - 3.0 > $realtime) begin
      #(edge_time - 3.0 - $realtime);
    end
    apb_access(write, addr, wdata, rdata, error, aborted);
  endtask

  function automatic bit same_list(logic [31:0] seen[$], logic [31:0] expected[$]);
    if (seen.size() != expected.size()) begin
      return 0;
    end
    foreach (expected[index]) begin
      if (seen[index] !== expected[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // pass_lock_step
  task automatic test_pass_lock_step();
    top_table offsets;
    top_image image;
    int directions[$];
    int heights[2];
    logic [31:0] count;
    logic [31:0] entry;
    logic [31:0] list[$];
    string where;
    string unvoted;
    watchdog_cycles = pix_cycle + 1200000;
    heights = '{80, 72};
    directions = '{1, 2, 3, 4, 8};

    // direction 1 + p votes in bin 0 of partition p alone, into row 0 and column 4p + 1
    offsets = few_direction_table(directions);
    for (int part = 0; part < NUM_PARTS; part++) begin
      offsets.set(NUM_BINS * part, 1 + part, 24 * part + 8, 0);
    end

    // The pass that emits row 0 is commanded at the pix_eol of line 71, while the vote of a pixel near the
    // end of that line is in flight in one partition only. At H = 72 it is the first pass of the flush.
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int bin = 0; bin < TOTAL_BINS; bin++) begin
        offsets.offsets[bin][8] = {DROP_DY, 8'd0};
      end
      offsets.set(NUM_BINS * part, 8, -40, -56);
      load_table(offsets, 0);
      for (int last = 0; last <= 5; last++) begin
        foreach (heights[index]) begin
          program_frame(128, heights[index], 1, 0);
          image = new(128, heights[index]);
          for (int row_part = 0; row_part < NUM_PARTS; row_part++) begin
            image.set_edge(2 + 8 * row_part, 2, 1 + row_part);
          end
          image.set_edge(127 - last, 71, 8);
          start_frame_check();
          wait_gap(last_pixel_cycle, 1024);
          send_short_lines(image, 0, heights[index] - 1, 71, 1, 1, frame_model);
          frame_model.finish(heights[index] - 1);
          wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");

          // list against the model, and every entry on a cell that its bin voted for
          read_reg(ADDR_LIST_COUNT, count);
          list.delete();
          for (int entry_index = 0; entry_index < count && entry_index < 16; entry_index++) begin
            read_reg(LIST_BASE + 16'(4 * entry_index), entry);
            list.push_back(entry);
          end
          unvoted = "";
          foreach (list[entry_index]) begin
            if (frame_model.counts[bin_of(list[entry_index])][list[entry_index][31:25]][list[entry_index][24:18]] == 0) begin
              unvoted = {unvoted, unvoted == "" ? "; no vote of its bin fell in " : ", ", entry_text(list[entry_index])};
            end
          end
          if (!same_list(list, frame_model.detections) || count != frame_model.detections.size() || unvoted != "") begin
            where = $sformatf("partitions out of step at a pass (last vote of line 71 in partition %0d at x = %0d, H = %0d)",
                              part, 127 - last, heights[index]);
            fail($sformatf("%s: list %s, model %s%s", where, list_text(list), list_text(frame_model.detections), unvoted));
          end
        end
      end
    end
  endtask

  // bist_list_count
  localparam int LAST_BIST_START = 48;
  localparam int ROW_SPOTS = 16;

  task automatic test_bist_list_count();
    top_image image;
    logic [31:0] list[$];
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] data;
    longint eol_cycle;
    watchdog_cycles = pix_cycle + 800000;

    // bin 0 of partition 0 votes into the pixel's own cell, for detections in every other column of rows 0 and 2
    load_table(spot_table(), 0);
    image = new(256, 96);
    for (int spot = 0; spot < ROW_SPOTS; spot++) begin
      image.set_edge(16 * spot + 3, 2, SPOT_DIR);
      image.set_edge(16 * spot + 3, 18, SPOT_DIR);
    end
    program_frame(256, 96, 1, 0);

    // The merger writes row 0 in the pass after line 79. LIST_COUNT read from both ends of the sweep must
    // show all of these writes inside it.
    start_frame_check();
    wait_gap(last_pixel_cycle, 1024);
    eol_cycle = -1;
    fork
      begin
        send_short_lines(image, 0, 78, -1, 1, 0, frame_model);
        send_line(image, 79, 1, 0, 0, frame_model);
        eol_cycle = pix_cycle;
        idle_pixels(LINE_BLANK);
        send_short_lines(image, 80, 95, -1, 0, 1, frame_model);
      end
      begin
        wait (eol_cycle >= 0);
        read_reg(ADDR_LIST_COUNT, first_count);
        wait (pix_cycle >= eol_cycle + LAST_BIST_START);
        read_reg(ADDR_LIST_COUNT, last_count);
      end
    join
    frame_model.finish(95);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");
    check_list(frame_model, list);
    if (first_count != 0 || last_count != ROW_SPOTS) begin
      fail($sformatf("LIST_COUNT read %0d and %0d at the first and last BIST start, so the sweep misses the merger's writes",
                     first_count, last_count));
    end

    // BIST started in each fourth cycle across those writes
    for (int start = 0; start <= LAST_BIST_START; start += 4) begin
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      wait_gap(last_pixel_cycle, 1024);
      eol_cycle = -1;
      fork
        begin
          send_short_lines(image, 0, 78, -1, 1, 0, null);
          send_line(image, 79, 1, 0, 0, null);
          eol_cycle = pix_cycle;
          idle_pixels(LINE_BLANK);
        end
        begin
          wait (eol_cycle >= 0);
          pix_wait(start);
          write_reg(ADDR_COMMAND, COMMAND_BIST_START);
        end
      join
      wait_irq(IRQ_BIST_DONE, 300000, "BIST_DONE");
      read_reg(ADDR_LIST_COUNT, data);
      if (data != 0) begin
        fail($sformatf("BIST start %0d cycles after the pix_eol of line 79, during the merger's writes: LIST_COUNT reads %0d after BIST_DONE, expected 0",
                       start, data));
      end
      check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h1, "BIST_STATUS after a BIST during the merger's writes");
      for (int index = 0; index < ROW_SPOTS; index++) begin
        check_reg(LIST_BASE + 16'(4 * index), 32'hFFFF_FFFF, 0, "detection list after a BIST during the merger's writes");
      end
      forget_memories();
      load_table(spot_table(), 0);
    end
  endtask

  // isolated single-pixel detections of bin 0 in partition 0, one cell each
  function automatic top_image spot_image(int width, int height, int lines[$], int columns[$]);
    top_image image;
    image = new(width, height);
    foreach (columns[index]) begin
      image.set_edge(8 * columns[index] + 3, lines[index], SPOT_DIR);
    end
    return image;
  endfunction

  // frame of a flush-end sweep, with its transfers placed against clk_apb
  logic [31:0] placed_data[$];
  bit placed_errors[$];
  int placed_records[$];

  task automatic flush_end_frame(input top_image image, input longint frame_cycles, input real offset, input int repeat_count,
                                 input real step, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output real placed);
    int delay;
    real edge_time;
    real seen_time;
    logic [31:0] data;
    bit error;
    placed_data.delete();
    placed_errors.delete();
    placed_records.delete();
    irq_rise_cycle = -1;
    wait_gap(last_pixel_cycle, 1024);
    idle_pixels(1);
    place_apb_edge(frame_cycles, offset, delay, edge_time);
    seen_time = $realtime - drive_delay + real'(delay + frame_cycles) * pix_period;
    placed = (edge_time - seen_time) / pix_period;
    idle_pixels(delay);
    fork
      send_short_lines(image, 0, frame_height - 1, -1, 1, 1, null);
      begin
        for (int index = 0; index < repeat_count; index++) begin
          apb_at_edge(edge_time + APB_PERIOD * $floor(real'(index) * step * pix_period / APB_PERIOD + 0.5), write, addr, wdata,
                      data, error);
          placed_data.push_back(data);
          placed_errors.push_back(error);
          placed_records.push_back(records_seen.size());
        end
      end
    join
  endtask

  // Tables in which only bin 0 of partition 0 votes, into the pixel's own cell, and a frame of an image
  // under them with a catalog made from its list, run once for reference, with its FRAME_DONE seen at match_irq.
  function automatic top_table spot_table();
    top_table offsets;
    int directions[$];
    directions = '{SPOT_DIR};
    offsets = few_direction_table(directions);
    offsets.set(0, SPOT_DIR, 0, 0);
    return offsets;
  endfunction

  task automatic spot_reference_frame(input top_image image, output logic [31:0] list[$], output logic [31:0] expected[$],
                                      output logic [31:0] read_list[$], output longint frame_cycles);
    longint start;
    load_table(spot_table(), 0);
    program_frame(image.width, image.height, 1, 0);
    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    predicted_list(image, list);
    catalog_for(list);
    match_model.run(list, list.size(), tolerance_ratio, tolerance_angle, expected);

    start_frame_check();
    irq_rise_cycle = -1;
    wait_gap(last_pixel_cycle, 1024);
    idle_pixels(1);
    start = pix_cycle;
    send_short_lines(image, 0, image.height - 1, -1, 1, 1, frame_model);
    frame_model.finish(image.height - 1);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");
    drain_east();
    frame_cycles = irq_rise_cycle - start;
    check_frame(IRQ_FRAME_DONE | IRQ_MATCH_DONE, "the reference frame", read_list);
  endtask

  // bist_flush_end
  localparam int FIRST_BEFORE_DONE = 24;
  localparam int LAST_BEFORE_DONE = 2;

  task automatic test_bist_flush_end();
    top_image image;
    logic [31:0] list[$];
    logic [31:0] read_list[$];
    logic [31:0] expected[$];
    logic [31:0] irq;
    logic [31:0] count;
    longint frame_cycles;
    real placed;
    bit prefix;
    bit legal;
    int outcomes[int];
    watchdog_cycles = pix_cycle + 800000;
    ready_mode = READY_HIGH;
    set_tolerance(255, 255);
    image = spot_image(128, 32, '{2, 2, 2, 2, 2, 18, 18, 18, 18}, '{1, 4, 8, 11, 14, 2, 6, 9, 12});
    spot_reference_frame(image, list, expected, read_list, frame_cycles);
    if (expected.size() < 4) begin
      fail($sformatf("the reference frame's run sends %0d records, too few to tell a run from none", expected.size()));
    end else if (record_cycles[record_cycles.size() - 1] < irq_rise_cycle + FIRST_BEFORE_DONE) begin
      fail("the reference frame's run ends within the sweep, so a BIST start could follow it");
    end

    // STATUS from both ends of the sweep: the flush runs at the first and the matcher at the last
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    flush_end_frame(image, frame_cycles, -real'(FIRST_BEFORE_DONE), 2, real'(FIRST_BEFORE_DONE - LAST_BEFORE_DONE), 0,
                    ADDR_STATUS, 0, placed);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");
    drain_east();
    if (!placed_data[0][1] || !placed_data[1][2] || placed_data[1][1]) begin
      fail($sformatf("STATUS read 0x%02h and 0x%02h at the first and last BIST start, so the sweep misses the flush end",
                     placed_data[0], placed_data[1]));
    end

    // BIST started in each cycle across the flush end
    for (int lead = FIRST_BEFORE_DONE; lead >= LAST_BEFORE_DONE; lead--) begin
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      forget_records();
      flush_end_frame(image, frame_cycles, -real'(lead), 1, 0.0, 1, ADDR_COMMAND, COMMAND_BIST_START, placed);
      if (placed_errors[0]) begin
        fail($sformatf("BIST_START %0.2f cycles before FRAME_DONE ended with PSLVERR", -placed));
      end
      wait_irq(IRQ_BIST_DONE, 300000, "BIST_DONE");
      drain_east();
      read_reg(ADDR_IRQ_STATUS, irq);
      read_reg(ADDR_MATCH_COUNT, count);
      irq &= 32'hFF;
      prefix = records_seen.size() <= expected.size();
      foreach (records_seen[index]) begin
        if (index < expected.size() && records_seen[index] !== expected[index]) begin
          prefix = 0;
        end
      end

      // The run starts and BIST aborts it, or BIST comes first and no run starts. The run outlasts the
      // sweep, so MATCH_DONE has no legal place here.
      legal = (irq == IRQ_BIST_DONE && records_seen.size() == 0) || (irq == (IRQ_BIST_DONE | IRQ_FRAME_DONE) && prefix);
      if (!legal) begin
        fail($sformatf("BIST start %0.2f cycles before FRAME_DONE, at the flush end: IRQ_STATUS 0x%02h with %0d records; expected 0x40 with no record, or 0x41 with at most a prefix of the run's %0d records",
                       -placed, irq, records_seen.size(), expected.size()));
      end else if (irq[0] && count != records_seen.size()) begin
        fail($sformatf("BIST start %0.2f cycles before FRAME_DONE, at the flush end: FRAME_DONE says that the run started, but MATCH_COUNT reads %0d with %0d records taken since",
                       -placed, count, records_seen.size()));
      end
      outcomes[int'(irq)] = outcomes.exists(int'(irq)) ? outcomes[int'(irq)] + 1 : 1;
      check_reg(ADDR_LIST_COUNT, 32'h1FF, 0, "LIST_COUNT after a BIST at the flush end");
      check_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h1, "BIST_STATUS after a BIST at the flush end");
      forget_memories();
      load_table(spot_table(), 0);
      catalog_for(list);
    end
    foreach (outcomes[code]) begin
      $display("bist_flush_end: IRQ_STATUS 0x%02h after %0d of the BIST starts", code, outcomes[code]);
    end
  endtask

  // flush_end_ownership
  localparam int FIRST_OWNED = -20;
  localparam int LAST_OWNED = -4;

  task automatic test_flush_end_ownership();
    top_image image;
    logic [31:0] list[$];
    logic [31:0] read_list[$];
    logic [31:0] expected[$];
    logic [31:0] data;
    logic [15:0] addresses[3];
    logic [31:0] values[3];
    string names[3];
    string where;
    longint frame_cycles;
    real placed;
    real offset;
    int refused;
    watchdog_cycles = pix_cycle + 800000;
    ready_mode = READY_HIGH;
    addresses = '{ADDR_LIST_COUNT, LIST_BASE, ADDR_COMMAND};
    values = '{32'd3, 32'hF1E0_0001, COMMAND_MATCH_START};
    names = '{"LIST_COUNT write of 3", "detection list write of 0xF1E00001 to entry 0", "COMMAND.MATCH_START write"};
    image = spot_image(256, 16, '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2}, '{1, 3, 6, 9, 11, 14, 17, 20, 22, 25, 28, 30});
    spot_reference_frame(image, list, expected, read_list, frame_cycles);
    if (expected.size() < 4) begin
      fail($sformatf("the reference frame's run sends %0d records, too few to tell a short list from the frame's", expected.size()));
    end

    // STATUS from both ends of the sweep: the merger owns the list at the first and the matcher at the last
    write_reg(ADDR_IRQ_STATUS, 32'hFF);
    forget_records();
    flush_end_frame(image, frame_cycles, real'(FIRST_OWNED), 2, real'(LAST_OWNED - FIRST_OWNED), 0, ADDR_STATUS, 0, placed);
    wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");
    drain_east();
    if (!placed_data[0][5] || !placed_data[1][2] || placed_data[1][5]) begin
      fail($sformatf("STATUS read 0x%02h and 0x%02h at the first and last write, so the sweep misses the flush end",
                     placed_data[0], placed_data[1]));
    end

    // one write a frame, in half clk_pix periods across the flush end
    foreach (addresses[kind]) begin
      refused = 0;
      for (int step = 0; step <= 2 * (LAST_OWNED - FIRST_OWNED); step++) begin
        offset = real'(FIRST_OWNED) + 0.5 * real'(step);
        write_reg(ADDR_IRQ_STATUS, 32'hFF);
        forget_records();
        flush_end_frame(image, frame_cycles, offset, 1, 0.0, 1, addresses[kind], values[kind], placed);
        wait_irq(IRQ_FRAME_DONE | IRQ_MATCH_DONE, 100000, "end of frame and match");
        drain_east();
        where = $sformatf("%s at %0.2f cycles before FRAME_DONE, at the flush end", names[kind], -placed);

        // with ENABLE set the list is the merger's, then the matcher's, and exactly one run follows
        refused += placed_errors[0];
        if (!placed_errors[0] && placed_records[0] < expected.size()) begin
          fail($sformatf("%s: no PSLVERR while the list was not APB's", where));
        end
        read_reg(ADDR_LIST_COUNT, data);
        if (data != list.size()) begin
          fail($sformatf("%s: LIST_COUNT reads %0d after the run, the frame's list has %0d", where, data, list.size()));
        end
        foreach (list[index]) begin
          read_reg(LIST_BASE + 16'(4 * index), data);
          if (data !== list[index]) begin
            fail($sformatf("%s: list entry %0d reads 0x%08h, the frame wrote 0x%08h", where, index, data, list[index]));
          end
        end
        if (!same_list(records_seen, expected)) begin
          fail($sformatf("%s: the automatic run sent %0d records, where the frame's list gives %0d", where, records_seen.size(),
                         expected.size()));
        end
        check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, expected.size(), {"MATCH_COUNT after a ", names[kind]});
        check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE, {"IRQ_STATUS after a ", names[kind]});
        check_reg(ADDR_STATUS, STATUS_MATCH_BUSY, 32'h0, {"STATUS.MATCH_BUSY after the run and a ", names[kind]});
      end
      $display("flush_end_ownership: %0d of %0d writes (%s) ended with PSLVERR", refused, 2 * (LAST_OWNED - FIRST_OWNED) + 1,
               names[kind]);
    end
  endtask

  initial begin
    frame_model = new();
    match_model = new();
    tables[0] = new();
    tables[1] = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s seed %0d clk_pix period %0.3f ns", test_name, seed, pix_period);
    reset_both_at_start();
    if (!(test_name inside {"frames", "workload", "bist", "reset_pix", "reset_apb", "reset_both", "frame_rules", "list_match", "catalog", "retire_cases", "banks", "apb_errors",
                          "pass_lock_step", "bist_list_count", "bist_flush_end", "flush_end_ownership"})) begin
      fail({"unknown test ", test_name});
    end

    // tests that also run after another
    if (test_name == "bist") begin
      run_tests = '{"bist", "bist_list_count", "bist_flush_end"};
    end else if (test_name == "retire_cases") begin
      run_tests = '{"retire_cases", "pass_lock_step"};
    end else if (test_name == "apb_errors") begin
      run_tests = '{"apb_errors", "flush_end_ownership"};
    end else begin
      run_tests = '{test_name};
    end
    started = 1;
  end

  // A test that follows another in one run starts from the state of a run of its own: the same seed,
  // new models and a reset of both domains, with the sweep that clears the memories.
  task automatic restart_test(string name);
    $display("test %s seed %0d after a reset of both domains", name, seed);
    void'($urandom(seed));
    frame_model = new();
    match_model = new();
    tables[0] = new();
    tables[1] = new();
    ready_mode = READY_RANDOM;
    irq_rise_cycle = -1;
    forget_records();
    reset_both_at_start();
  endtask

  // Each run has a process of its own, since one procedure that calls them all took the simulator's
  // compiler half again as long to build the bench.
  initial begin
    wait (started);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"bist", "bist_list_count", "bist_flush_end"}) begin
      foreach (run_tests[index]) begin
        if (index > 0) begin
          restart_test(run_tests[index]);
        end
        if (run_tests[index] == "bist") begin
          test_bist();
        end else if (run_tests[index] == "bist_list_count") begin
          test_bist_list_count();
        end else begin
          test_bist_flush_end();
        end
      end
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_pix") begin
      test_reset_pix();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_rules") begin
      test_frame_rules();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "list_match") begin
      test_list_match();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "catalog") begin
      test_catalog();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"retire_cases", "pass_lock_step"}) begin
      foreach (run_tests[index]) begin
        if (index > 0) begin
          restart_test(run_tests[index]);
        end
        if (run_tests[index] == "retire_cases") begin
          test_retire_cases();
        end else begin
          test_pass_lock_step();
        end
      end
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "banks") begin
      test_banks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"apb_errors", "flush_end_ownership"}) begin
      foreach (run_tests[index]) begin
        if (index > 0) begin
          restart_test(run_tests[index]);
        end
        if (run_tests[index] == "apb_errors") begin
          test_apb_errors();
        end else begin
          test_flush_end_ownership();
        end
      end
      finish_run();
    end
  end

endmodule
