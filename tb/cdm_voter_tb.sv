`timescale 1ns / 1ps

module cdm_voter_tb;

  import cdm_pkg::*;
  import cdm_model_pkg::*;

  // the dut stands for partition 1, bins NUM_BINS to 2 * NUM_BINS - 1 of the model
  localparam int PART = 1;
  localparam int PAIRS = COLS / 2;
  localparam int SWEEP_RISE_LIMIT = 8;
  localparam int SWEEP_LIMIT = ACC_WORDS + 32;
  localparam int BUSY_RISE_LIMIT = CMD_QUIET_CYCLES;
  localparam int TABLE_ACK_LIMIT = 1024 + BLANK_CYCLES + 16;
  localparam int BIST_LIMIT = 400000;
  localparam int RESET_CYCLES = 16;
  localparam real RESET_MIN_NS = 140.0;
  localparam int SYNC_STAGES = 2;
  localparam int MARCH_OPERATIONS = 10;

  // A March C- run does one operation a cycle on each accumulator word, and a read in cycle k of a run
  // is compared from edge k + 6 after the start. The table word follows the accumulator address, so with
  // 64 words it reads ones in cycles 1,536 to 1,662 and 4,480 to 4,606 of each run.
  localparam int MARCH_RUN_CYCLES = MARCH_OPERATIONS * ACC_WORDS;
  localparam int BIST_CHECK_EDGE = 6;
  int table_ones_reads[] = '{3 * ACC_WORDS, 3 * ACC_WORDS + 2 * (TABLE_WORDS - 1), 7 * ACC_WORDS + 2 * (ACC_WORDS - TABLE_WORDS),
                             9 * ACC_WORDS - 2};

  // reset points in BIST: the start, each element of both runs, and the sweep after them
  int bist_offsets[] = '{0, 1, 2, 3, 4, 5, 7, 10, 517, 1700, 3500, 5300, 7100, 8900, 10100, 10245, 10300, 10760};
  int sweep_offsets[] = '{0, 1, 2, 3, 64, 300, 511, 512, 513};

  // bist_start and bist_done each pass a pin register, with the done flag between them
  localparam int BIST_DONE_LATENCY = 3;

  // bist_done states
  localparam int BIST_NONE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_HELD = 2;

  // pixel patterns
  localparam int PATTERN_PLAN = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_MERGE = 2;
  localparam int PATTERN_VIRUS = 3;

  real period_ns = 8.695;
  string test_name = "workload";
  int seed = 1;

  logic clk_pix = 1'b0;
  logic rst_pix_n = 1'b0;

  logic pix_valid = 1'b0;
  logic pix_edge = 1'b0;
  logic [5:0] pix_dir = '0;
  logic [COORD_W-1:0] pix_x = '0;
  logic [COORD_W-1:0] pix_y = '0;

  logic ctl_cmd_valid = 1'b0;
  logic [1:0] ctl_cmd = '0;
  logic [ROW_W-1:0] ctl_row = '0;
  logic ctl_upper = 1'b0;
  logic ctl_lower = 1'b0;
  logic ctl_bank = 1'b0;
  logic [COORD_W-1:0] ctl_width_m1 = '0;
  logic [COORD_W-1:0] ctl_height_m1 = '0;
  logic [7:0] ctl_threshold = '0;

  logic tbl_req = 1'b0;
  logic tbl_write = 1'b0;
  logic [TABLE_PORT_ADDR_W-1:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic tbl_ack;
  logic [31:0] tbl_rdata;

  logic ret_valid;
  logic [PAIR_W-1:0] ret_pair;
  logic [RET_DATA_W-1:0] ret_data;

  logic [NUM_BINS-1:0] sts_vote;
  logic [NUM_BINS-1:0] sts_drop;
  logic sts_busy;

  logic bist_start = 1'b0;
  logic bist_done;
  logic [NUM_BINS:0] bist_fail;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;

  cdm_voter dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix_valid(pix_valid),
    .pix_edge(pix_edge),
    .pix_dir(pix_dir),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ret_valid(ret_valid),
    .ret_pair(ret_pair),
    .ret_data(ret_data),
    .sts_vote(sts_vote),
    .sts_drop(sts_drop),
    .sts_busy(sts_busy),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock from the period plusarg, held low from a falling edge on while clock_stopped is set
  bit clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_stopped || clk_pix) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  cdm_frame_model model;

  // bench state
  int errors = 0;
  int checks = 0;
  longint cycle_count = 0;
  bit in_reset = 1'b1;
  logic [31:0] table_copy[64][2][TABLE_HALVES];
  int pattern = PATTERN_RANDOM;
  int edge_percent = 30;
  int plan[int];
  int frames_checked = 0;
  int hits_checked = 0;
  int flush_cycles_max = 0;
  int pass_cycles_max = 0;

  // retire beats seen in the current frame
  int emit_rows[$];
  int beat_index = 0;
  int beat_rows[$];
  int beat_pairs[$];
  logic [RET_DATA_W-1:0] beat_data[$];

  // vote strobes seen in the current frame, and whether a pixel came since the last reset
  int votes_seen[NUM_BINS];
  int drops_seen[NUM_BINS];
  bit pixel_seen = 1'b0;

  // command and table handshake tracking
  int busy_deadline = 0;
  bit table_pending = 1'b0;
  bit table_answered = 1'b0;
  logic [31:0] table_read_value;
  logic [31:0] table_last_rdata;
  bit table_rdata_held = 1'b0;

  // busy time of a line group's pass, from its last pixel
  bit pass_measure = 1'b0;
  bit pass_busy_seen = 1'b0;
  longint pass_pixel_cycle = 0;

  // resets with the clock stopped
  int stopped_resets = 0;
  int scan_resets = 0;

  // bist_done expected from the starts and sts_busy
  int bist_phase = BIST_NONE;
  int bist_age = 0;
  bit bist_busy_seen = 1'b0;

  // workload window
  bit virus_window = 1'b0;
  longint virus_votes = 0;
  longint virus_pixels = 0;
  int virus_word_repeats = 0;
  int last_word[NUM_BINS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  task automatic cycle();
    @(posedge clk_pix);
  endtask

  // monitor of every output, sampled at the rising edge
  always @(posedge clk_pix) begin
    cycle_count++;
    if (!in_reset && rst_pix_n) begin
      if ($isunknown({sts_busy, ret_valid, tbl_ack, sts_vote, sts_drop, bist_done})) begin
        fail("control output unknown");
      end

      // vote strobes, none before the first pixel after a reset
      if (!pixel_seen && (sts_vote != '0 || sts_drop != '0)) begin
        fail($sformatf("sts_vote %b, sts_drop %b with no pixel since the reset", sts_vote, sts_drop));
      end
      if (pix_valid) begin
        pixel_seen = 1'b1;
      end
      for (int b = 0; b < NUM_BINS; b++) begin
        if (sts_vote[b] && sts_drop[b]) begin
          fail($sformatf("bin %0d shows a vote and a drop in one cycle", b));
        end
        votes_seen[b] += int'(sts_vote[b]);
        drops_seen[b] += int'(sts_drop[b]);
        if (virus_window) begin
          virus_votes += longint'(sts_vote[b]);
        end
      end

      // retire beats
      if (ret_valid) begin
        if ($isunknown({ret_pair, ret_data})) begin
          fail("retire beat with unknown bits");
        end
        if (emit_rows.size() == 0) begin
          fail($sformatf("retire beat for pair %0d without an emitting pass", ret_pair));
        end else begin
          if (int'(ret_pair) != beat_index) begin
            fail($sformatf("retire beat for pair %0d, expected pair %0d of row %0d", ret_pair, beat_index, emit_rows[0]));
          end
          beat_rows.push_back(emit_rows[0]);
          beat_pairs.push_back(beat_index);
          beat_data.push_back(ret_data);
          beat_index++;
          if (beat_index == PAIRS) begin
            void'(emit_rows.pop_front());
            beat_index = 0;
          end
        end
      end

      // busy must follow a pass or clear within the quiet cycles
      if (busy_deadline > 0) begin
        if (sts_busy) begin
          busy_deadline = 0;
        end else begin
          busy_deadline--;
          if (busy_deadline == 0) begin
            fail("sts_busy did not rise within four cycles of a pass or clear");
          end
        end
      end
      if (ctl_cmd_valid && ctl_cmd != CMD_FRAME_START) begin
        busy_deadline = BUSY_RISE_LIMIT;
      end

      if (pass_measure) begin
        if (sts_busy) begin
          pass_busy_seen = 1'b1;
        end else if (pass_busy_seen) begin
          pass_measure = 1'b0;
          if (cycle_count - pass_pixel_cycle > longint'(pass_cycles_max)) begin
            pass_cycles_max = int'(cycle_count - pass_pixel_cycle);
          end
        end
      end

      // bist_done is low after reset and through a BIST, and high from the end of its sweep
      if (bist_start) begin
        bist_phase = BIST_RUNNING;
        bist_age = 0;
        bist_busy_seen = 1'b0;
      end else if (bist_phase == BIST_RUNNING) begin
        bist_age++;
        if (sts_busy) begin
          bist_busy_seen = 1'b1;
        end else if (bist_busy_seen) begin
          bist_phase = BIST_HELD;
        end
      end
      if ((bist_phase == BIST_NONE || (bist_phase == BIST_RUNNING && bist_age >= BIST_DONE_LATENCY)) && bist_done !== 1'b0) begin
        fail($sformatf("bist_done is %b with no finished BIST since the last reset or start", bist_done));
      end
      if (bist_phase == BIST_HELD && bist_done !== 1'b1) begin
        fail($sformatf("bist_done is %b after the BIST's sweep ended", bist_done));
      end

      // pixels never meet a running pass
      if (pix_valid && sts_busy) begin
        fail($sformatf("pixel (%0d,%0d) sent while sts_busy is high", pix_x, pix_y));
      end

      // table handshake
      if (tbl_ack) begin
        if (!table_pending) begin
          fail("tbl_ack without a request");
        end
        table_pending = 1'b0;
        table_answered = 1'b1;
        table_read_value = tbl_rdata;
        table_last_rdata = tbl_rdata;
        table_rdata_held = 1'b1;
      end else if (table_rdata_held && !table_pending && tbl_rdata !== table_last_rdata) begin
        fail("tbl_rdata changed without an access");
        table_rdata_held = 1'b0;
      end
      if (tbl_req) begin
        if (table_pending) begin
          fail("bench error: table request while one is pending");
        end
        table_pending = 1'b1;
        table_rdata_held = 1'b0;
      end
    end
  end

  // bist_fail is 0 from the assertion of a reset until the next bist_start. A run starts with
  // rst_pix_n low, so the first edge arms the check without judging the start state.
  bit bist_fail_quiet = 1'b0;

  always @(negedge rst_pix_n) begin
    bist_fail_quiet = 1'b1;
  end

  always @(posedge clk_pix) begin
    if (bist_fail_quiet && bist_fail !== '0) begin
      fail($sformatf("bist_fail is %b after a reset with no bist_start since", bist_fail));
      bist_fail_quiet = 1'b0;
    end
    if (!rst_pix_n) begin
      bist_fail_quiet = 1'b1;
    end else if (bist_start) begin
      bist_fail_quiet = 1'b0;
    end
  end

  // reset and sweep

  function automatic void idle_inputs();
    pix_valid <= 1'b0;
    pix_edge <= 1'b0;
    ctl_cmd_valid <= 1'b0;
    tbl_req <= 1'b0;
    bist_start <= 1'b0;
  endfunction

  function automatic void clear_tracking();
    emit_rows.delete();
    beat_index = 0;
    beat_rows.delete();
    beat_pairs.delete();
    beat_data.delete();
    busy_deadline = 0;
    table_pending = 1'b0;
    table_rdata_held = 1'b0;
    for (int b = 0; b < NUM_BINS; b++) begin
      votes_seen[b] = 0;
      drops_seen[b] = 0;
    end
  endfunction

  // every output at its reset value, which is 0 but for sts_busy
  function automatic void check_reset_outputs(string when);
    check(tbl_ack === 1'b0 && tbl_rdata === '0 && ret_valid === 1'b0 && ret_pair === '0 && ret_data === '0
          && sts_vote === '0 && sts_drop === '0 && sts_busy === 1'b1 && bist_done === 1'b0 && bist_fail === '0,
          $sformatf("%s: tbl_ack %b, tbl_rdata %h, ret_valid %b, ret_pair %0d, ret_data %h, sts_vote %b, sts_drop %b, sts_busy %b, bist_done %b, bist_fail %b",
                    when, tbl_ack, tbl_rdata, ret_valid, ret_pair, ret_data, sts_vote, sts_drop, sts_busy, bist_done, bist_fail));
  endfunction

  // Tracking starts again from the reset values. tbl_rdata keeps its 0 until the next access,
  // and the sweep empties the table.
  function automatic void reset_released();
    clear_tracking();
    bist_phase = BIST_NONE;
    pixel_seen = 1'b0;
    table_last_rdata = '0;
    table_rdata_held = 1'b1;
    forget_table();
  endfunction

  // the sweep empties the table
  function automatic void forget_table();
    foreach (table_copy[dir, bank, half]) begin
      table_copy[dir][bank][half] = '0;
      model.set_table_word(PART, dir, bank, '0, half);
    end
  endfunction

  // The outputs are checked a quarter period after the assertion, before the next edge. The
  // first reset of a run has no assertion, since rst_pix_n starts low.
  task automatic apply_reset(int cycles);
    bit asserted;
    asserted = rst_pix_n;
    in_reset = 1'b1;
    rst_pix_n <= 1'b0;
    idle_inputs();
    #(period_ns / 4.0);
    if (asserted) begin
      check_reset_outputs("reset asserted, before the next edge");
    end
    repeat (cycles) cycle();

    // released between edges, so that the bypass in scan_mode has no race with the clock
    #(period_ns / 4.0);
    check_reset_outputs("end of the reset");
    rst_pix_n <= 1'b1;
    reset_released();
    cycle();
    in_reset = 1'b0;
  endtask

  // clk_pix is held low from its next falling edge until clock_stopped is cleared
  task automatic stop_clock();
    clock_stopped = 1'b1;
    if (clk_pix) begin
      @(negedge clk_pix);
    end
  endtask

  // A reset with clk_pix stopped is asserted a period after the clock stops, held for hold_ns and
  // released, and the clock starts start_ns later. The partition leaves reset at the second edge
  // after that, or in scan_mode with the pin, so that the first edge is already a functional one.
  task automatic stopped_reset(real hold_ns, real start_ns, bit scan);
    stop_clock();
    in_reset = 1'b1;
    idle_inputs();
    scan_mode <= scan;
    #(period_ns);
    rst_pix_n <= 1'b0;
    #1;
    check_reset_outputs("reset asserted with the clock stopped");
    #(hold_ns - 1.0);
    check_reset_outputs("reset released with the clock stopped");
    rst_pix_n <= 1'b1;
    reset_released();
    #(start_ns);
    clock_stopped = 1'b0;
    cycle();
    in_reset = 1'b0;
    if (!scan) begin
      #(period_ns / 4.0);
      check_reset_outputs("first edge after the clock starts");
    end
  endtask

  // sts_busy rises after a reset or BIST and falls when the clear sweep ends
  task automatic wait_busy_pulse(int rise_limit, int fall_limit, string what, output int length);
    int waited;
    waited = 0;
    length = 0;
    while (!sts_busy && waited < rise_limit) begin
      cycle();
      waited++;
    end
    if (!sts_busy) begin
      fail($sformatf("%s: sts_busy did not rise within %0d cycles", what, rise_limit));
      return;
    end
    while (sts_busy && length < fall_limit) begin
      cycle();
      length++;
    end
    if (sts_busy) begin
      fail($sformatf("%s: sts_busy still high after %0d cycles", what, fall_limit));
    end
  endtask

  // The partition leaves reset through its two-flop synchronizer, which scan_mode bypasses,
  // then sweeps every accumulator word and shows the end at its sts_busy register.
  task automatic sweep_check(bit bypass, output int length);
    int expected;
    wait_busy_pulse(SWEEP_RISE_LIMIT, SWEEP_LIMIT, "clear sweep after reset", length);
    expected = (bypass ? 0 : SYNC_STAGES) + ACC_WORDS + 1;
    check(length == expected, $sformatf("sts_busy fell at edge %0d after the reset ended, expected edge %0d", length, expected));
  endtask

  task automatic reset_and_sweep(int cycles);
    int length;
    apply_reset(cycles);
    sweep_check(scan_mode, length);
    $display("FIGURE sweep_cycles %0d", length);
  endtask

  // reset and sweep in test mode, with the clock gates held open
  task automatic scan_reset();
    scan_mode <= 1'b1;
    cycle();
    reset_and_sweep(RESET_CYCLES);
    scan_mode <= 1'b0;
    cycle();
  endtask

  // With the table cleared, an edge in every other cell of line 0 leaves a pending flag in
  // every pair after the pass with lower row 0.
  task automatic pending_line();
    ctl_bank <= 1'b0;
    ctl_width_m1 <= 10'd1023;
    ctl_height_m1 <= 10'd63;
    ctl_threshold <= 8'd1;
    set_command(CMD_FRAME_START, 0, 1'b0, 1'b0);
    for (int x = 0; x < 1024; x++) begin
      pix_valid <= 1'b1;
      pix_edge <= x % 16 == 0;
      pix_dir <= 6'(x);
      pix_x <= 10'(x);
      pix_y <= '0;
      cycle();
      ctl_cmd_valid <= 1'b0;
    end
    pix_valid <= 1'b0;
    pix_edge <= 1'b0;
    send_pass(0, 1'b1);
    cycle();
    ctl_cmd_valid <= 1'b0;
    repeat (CMD_QUIET_CYCLES) cycle();
    wait_idle(4000);
  endtask

  // a reset leaves no pending flag, so a pass before any frame start finds no hit
  task automatic empty_pass();
    logic [RET_DATA_W-1:0] zero;
    zero = '0;
    clear_tracking();
    ctl_threshold <= 8'd1;
    send_pass(1, 1'b1);
    cycle();
    ctl_cmd_valid <= 1'b0;
    repeat (CMD_QUIET_CYCLES) cycle();
    wait_idle(4000);
    repeat (4) cycle();
    check(emit_rows.size() == 0 && beat_rows.size() == PAIRS,
          $sformatf("pass after a reset: %0d beats, %0d rows still waiting", beat_rows.size(), emit_rows.size()));
    foreach (beat_data[i]) begin
      check(beat_data[i] === zero, $sformatf("pass after a reset: pair %0d gave%s", beat_pairs[i], beat_text(beat_data[i])));
    end
    clear_tracking();
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (sts_busy && waited < limit) begin
      cycle();
      waited++;
    end
    if (sts_busy) begin
      fail($sformatf("sts_busy still high after %0d cycles", limit));
    end
  endtask

  // offset table access

  // {direction, bank}, with the half-word below them at three bins
  function automatic logic [TABLE_PORT_ADDR_W-1:0] table_port_addr(int dir, int bank, int half);
    if (NUM_BINS == 3) begin
      return TABLE_PORT_ADDR_W'({6'(dir), 1'(bank), 1'(half)});
    end
    return TABLE_PORT_ADDR_W'({6'(dir), 1'(bank)});
  endfunction

  task automatic table_access(bit write, int dir, int bank, int half, logic [31:0] wdata, output logic [31:0] rdata,
                              output int latency);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_addr <= table_port_addr(dir, bank, half);
    tbl_wdata <= wdata;
    table_answered = 1'b0;
    cycle();
    tbl_req <= 1'b0;
    latency = 0;
    while (!table_answered && latency < TABLE_ACK_LIMIT) begin
      cycle();
      latency++;
    end
    rdata = table_read_value;
    if (!table_answered) begin
      fail($sformatf("no tbl_ack within %0d cycles", TABLE_ACK_LIMIT));
      table_pending = 1'b0;
    end
  endtask

  // the bits of an absent bin are ignored on write and read 0
  task automatic table_write(int dir, int bank, logic [31:0] word, int half = 0);
    logic [31:0] rdata;
    int latency;
    table_access(1'b1, dir, bank, half, word, rdata, latency);
    table_copy[dir][bank][half] = word & table_word_mask(half);
    model.set_table_word(PART, dir, bank, word, half);
  endtask

  task automatic table_check(int dir, int bank, int half = 0);
    logic [31:0] rdata;
    int latency;
    table_access(1'b0, dir, bank, half, '0, rdata, latency);
    check(rdata === table_copy[dir][bank][half],
          $sformatf("table read dir %0d bank %0d half %0d gave %h, expected %h", dir, bank, half, rdata,
                    table_copy[dir][bank][half]));
  endtask

  task automatic table_check_all();
    for (int dir = 0; dir < 64; dir++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int half = 0; half < TABLE_HALVES; half++) begin
          table_check(dir, bank, half);
        end
      end
    end
  endtask

  // offsets of the bins that the build has
  function automatic logic [ENTRY_W-1:0] table_entry(int dx0, int dy0, int dx1, int dy1, int dx2, int dy2);
    logic [47:0] all_bins;
    all_bins = {8'(dy2), 8'(dx2), 8'(dy1), 8'(dx1), 8'(dy0), 8'(dx0)};
    return all_bins[ENTRY_W-1:0];
  endfunction

  function automatic logic [31:0] entry_half(logic [ENTRY_W-1:0] entry, int half);
    logic [63:0] padded;
    padded = 64'(entry);
    return padded[32 * half +: 32];
  endfunction

  task automatic table_load(logic [ENTRY_W-1:0] entries[64][2]);
    for (int dir = 0; dir < 64; dir++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int half = 0; half < TABLE_HALVES; half++) begin
          table_write(dir, bank, entry_half(entries[dir][bank], half), half);
        end
      end
    end
  endtask

  // pixel patterns

  function automatic void pixel_at(int x, int y, output bit edge_flag, output int dir);
    edge_flag = 1'b0;
    dir = 0;
    case (pattern)
      PATTERN_PLAN: begin
        if (plan.exists(y * 1024 + x)) begin
          edge_flag = 1'b1;
          dir = plan[y * 1024 + x];
        end
      end
      PATTERN_RANDOM: begin
        edge_flag = ($urandom % 100) < edge_percent;
        dir = $urandom % 64;
      end
      PATTERN_MERGE: begin
        edge_flag = ($urandom % 100) < edge_percent;
        case (y % 4)
          0: dir = $urandom % 8;
          1: dir = x % 2;
          2: dir = x % 3;
          default: dir = (x / 16) % 8;
        endcase
      end
      default: begin
        edge_flag = 1'b1;
        dir = 2 * ($urandom % 32) + x % 2;
      end
    endcase
  endfunction

  // consecutive votes of one bin in the workload must not share a word
  function automatic void track_virus_word(int x, int y, int dir);
    int word;
    for (int b = 0; b < NUM_BINS; b++) begin
      if (model.vote_applies(NUM_BINS * PART + b, x, y, dir)) begin
        word = ((((y + model.offset_y(NUM_BINS * PART + b, dir)) >> 3) % 16) << 5)
               | (((x + model.offset_x(NUM_BINS * PART + b, dir)) >> 3) >> 2);
        if (word == last_word[b]) begin
          virus_word_repeats++;
        end
        last_word[b] = word;
      end
    end
  endfunction

  // commands

  function automatic void set_command(logic [1:0] command, int row, bit upper, bit lower);
    ctl_cmd_valid <= 1'b1;
    ctl_cmd <= command;
    ctl_row <= 7'(row);
    ctl_upper <= upper;
    ctl_lower <= lower;
  endfunction

  function automatic void send_pass(int lower_row, bit lower_read);
    set_command(CMD_PASS, lower_row, lower_row >= 1, lower_read);
    if (lower_row >= 1) begin
      emit_rows.push_back(lower_row - 1);
    end
  endfunction

  // steps of a test
  localparam int STEP_RESET = 0;
  localparam int STEP_RESET_ONLY = 1;
  localparam int STEP_IDLE = 2;
  localparam int STEP_EXPECT_BUSY = 3;
  localparam int STEP_TABLE = 4;
  localparam int STEP_TABLE_CHECK = 5;
  localparam int STEP_TABLE_POKE = 6;
  localparam int STEP_MODEL_CLEAR = 7;
  localparam int STEP_PLAN_CLEAR = 8;
  localparam int STEP_PLAN_VOTES = 9;
  localparam int STEP_FRAME = 10;
  localparam int STEP_PARTIAL = 11;
  localparam int STEP_BIST = 12;
  localparam int STEP_EXPECT_HITS = 13;
  localparam int STEP_EXPECT_BIST = 14;
  localparam int STEP_WORKLOAD_CHECK = 15;
  localparam int STEP_SCAN_RESET = 16;
  localparam int STEP_EMPTY_PASS = 17;
  localparam int STEP_PENDING_LINE = 18;
  localparam int STEP_BIST_RESET = 19;
  localparam int STEP_BUSY_RESET = 20;

  // busy states for a reset with the clock stopped
  localparam int BUSY_VOTES = 0;
  localparam int BUSY_PENDING = 1;
  localparam int BUSY_PASS = 2;
  localparam int BUSY_CLEAR = 3;
  localparam int BUSY_TABLE_WRITE = 4;
  localparam int BUSY_TABLE_READ = 5;
  localparam int BUSY_BIST = 6;
  localparam int BUSY_SWEEP = 7;

  // table contents
  localparam int TABLE_RANDOM = 0;
  localparam int TABLE_PLAN = 1;
  localparam int TABLE_MERGE = 2;
  localparam int TABLE_VIRUS = 3;

  typedef struct {
    int kind;
    int width;
    int height;
    int threshold;
    int bank;
    int last_line;
    int extra_blank;
    int pattern;
    int edge_percent;
    int rewrite_idle;
    int clear_lines;
    int table_kind;
    int dx_span;
    int dy_span;
    int select;
    int row;
    int col;
    int count;
    bit scan;
    int scan_edges;
    real hold_ns;
    real start_ns;
  } step_t;

  step_t steps[$];
  int last_frame_hits = 0;

  function automatic step_t blank_step(int kind);
    step_t step;
    step.kind = kind;
    step.width = 0;
    step.height = 0;
    step.threshold = 0;
    step.bank = 0;
    step.last_line = 0;
    step.extra_blank = 0;
    step.pattern = PATTERN_RANDOM;
    step.edge_percent = 0;
    step.rewrite_idle = 0;
    step.clear_lines = 0;
    step.table_kind = TABLE_RANDOM;
    step.dx_span = 0;
    step.dy_span = 0;
    step.select = 0;
    step.row = 0;
    step.col = 0;
    step.count = 0;
    step.scan = 1'b0;
    step.scan_edges = 0;
    step.hold_ns = RESET_MIN_NS;
    step.start_ns = 0.0;
    return step;
  endfunction

  function automatic void add(int kind, int count = 0);
    step_t step;
    step = blank_step(kind);
    step.count = count;
    steps.push_back(step);
  endfunction

  function automatic void add_table(int table_kind, int dx_span = 0, int dy_span = 0);
    step_t step;
    step = blank_step(STEP_TABLE);
    step.table_kind = table_kind;
    step.dx_span = dx_span;
    step.dy_span = dy_span;
    steps.push_back(step);
  endfunction

  function automatic void add_frame(int width, int height, int threshold, int bank, int last_line, int pattern,
                                    int edge_percent, int extra_blank = 0, int rewrite_idle = 0, int clear_lines = 0);
    step_t step;
    step = blank_step(STEP_FRAME);
    step.width = width;
    step.height = height;
    step.threshold = threshold;
    step.bank = bank;
    step.last_line = last_line;
    step.pattern = pattern;
    step.edge_percent = edge_percent;
    step.extra_blank = extra_blank;
    step.rewrite_idle = rewrite_idle;
    step.clear_lines = clear_lines;
    steps.push_back(step);
  endfunction

  // a frame cut off after pixel stop_x of line lines-1, with no flush
  function automatic void add_partial(int width, int height, int bank, int lines, int stop_x);
    step_t step;
    step = blank_step(STEP_PARTIAL);
    step.width = width;
    step.height = height;
    step.threshold = 2;
    step.bank = bank;
    step.edge_percent = 40;
    step.count = lines;
    step.col = stop_x;
    steps.push_back(step);
  endfunction

  // Every other reset has the minimum length, and the others are up to 3 us longer. A reset in
  // scan_mode ends it between edges 2 and 8 after the release, when the synchronizer has seen it.
  function automatic void add_busy_reset(int state, int offset, bit scan);
    step_t step;
    step = blank_step(STEP_BUSY_RESET);
    step.select = state;
    step.count = offset;
    step.scan = scan;
    step.scan_edges = SYNC_STAGES + int'($urandom % 7);
    if (steps.size() % 2 == 1) begin
      step.hold_ns = RESET_MIN_NS + real'($urandom % 3000);
    end
    step.start_ns = real'(1 + $urandom % 500);
    steps.push_back(step);
  endfunction

  function automatic void add_votes(int select, int row, int col, int count, int width, int height);
    step_t step;
    step = blank_step(STEP_PLAN_VOTES);
    step.select = select;
    step.row = row;
    step.col = col;
    step.count = count;
    step.width = width;
    step.height = height;
    steps.push_back(step);
  endfunction

  // table contents

  // plan offsets: 0 to 12 for bin 0, 16 to 28 for bin 1, 32 to 44 for every bin, 48 to 60 for bin 2
  // The plan gives 7 hits in bin 0 and 7 in bin 1, and a third bin has one of directions 32 to 44 and
  // two of its own, the plateau at (5,70) and (5,71) counting once. The frame at threshold 0 has one
  // hit in each of bins 0 and 1.
  int PEAK_HITS[3] = '{7, 14, 17};
  int THRESHOLD_ZERO_HITS[3] = '{1, 2, 2};
  int plan_dx[13] = '{0, 8, -8, 0, 0, 8, 8, -8, -8, 16, -16, 0, 0};
  int plan_dy[13] = '{0, 0, 0, 8, -8, 8, -8, 8, -8, 0, 0, 16, -16};

  function automatic int span_random(int span);
    return int'($urandom % (2 * span + 1)) - span;
  endfunction

  function automatic void make_table(step_t step, output logic [ENTRY_W-1:0] words[64][2]);
    int dy0;
    int dy1;
    for (int dir = 0; dir < 64; dir++) begin
      words[dir][0] = table_entry(0, 127, 0, 127, 0, 127);
      words[dir][1] = table_entry(0, 127, 0, 127, 0, 127);
    end
    case (step.table_kind)
      TABLE_RANDOM: begin
        for (int dir = 0; dir < 64; dir++) begin
          for (int bank = 0; bank < 2; bank++) begin
            words[dir][bank] = table_entry(span_random(step.dx_span), span_random(step.dy_span),
                                           span_random(step.dx_span), span_random(step.dy_span),
                                           span_random(step.dx_span), span_random(step.dy_span));
          end
        end
      end
      TABLE_PLAN: begin
        for (int source = 0; source < 13; source++) begin
          words[source][0] = table_entry(plan_dx[source], plan_dy[source], 0, -128, 0, -128);
          words[16 + source][0] = table_entry(0, 120, plan_dx[source], plan_dy[source], 0, -128);
          words[32 + source][0] = table_entry(plan_dx[source], plan_dy[source], plan_dx[source], plan_dy[source],
                                              plan_dx[source], plan_dy[source]);
          words[48 + source][0] = table_entry(0, 120, 0, -128, plan_dx[source], plan_dy[source]);
        end
      end
      TABLE_MERGE: begin
        words[0][0] = table_entry(0, 0, 0, 0, 0, 0);
        words[1][0] = table_entry(32, 0, -32, 0, 0, 8);
        words[2][0] = table_entry(8, 8, 0, -8, 8, 8);
        words[3][0] = table_entry(8, 0, 8, 0, -8, 0);
        words[4][0] = table_entry(16, 0, -16, 0, 16, -8);
        words[5][0] = table_entry(24, 0, 24, 8, 24, 0);
        words[6][0] = table_entry(0, -8, 8, 0, 0, -8);
        words[7][0] = table_entry(32, 8, 0, 0, -32, 8);
        for (int dir = 0; dir < 8; dir++) begin
          words[dir][1] = words[(dir + 3) % 8][0];
        end
      end
      default: begin
        // even and odd directions move a vote by at least one row, so consecutive votes never share a word
        for (int dir = 0; dir < 64; dir++) begin
          if (dir % 2 == 0) begin
            dy0 = -8 * ((dir / 2) % 5);
            dy1 = 8 * ((dir / 2) % 5);
          end else begin
            dy0 = 8 + 8 * ((dir / 2) % 4);
            dy1 = -8 - 8 * ((dir / 2) % 4);
          end
          words[dir][0] = table_entry(0, dy0, 0, dy1, 0, dy0);
          words[dir][1] = table_entry(0, dy0, 0, dy1, 0, dy0);
        end
      end
    endcase
  endfunction

  // votes for one cell, taken from free pixels around it
  function automatic void plan_votes(step_t step);
    int left;
    int x;
    int y;
    left = step.count;
    for (int source = 0; source < 13 && left > 0; source++) begin
      for (int pixel = 0; pixel < 64 && left > 0; pixel++) begin
        x = 8 * step.col - plan_dx[source] + pixel % 8;
        y = 8 * step.row - plan_dy[source] + pixel / 8;
        if (x < 0 || x >= step.width || y < 0 || y >= step.height || plan.exists(y * 1024 + x)) begin
          continue;
        end
        plan[y * 1024 + x] = 16 * step.select + source;
        left--;
      end
    end
    if (left > 0) begin
      fail($sformatf("bench error: %0d votes for (%0d,%0d) found no pixel", left, step.row, step.col));
    end
  endfunction

  // frames

  function automatic void drive_pixel(int x, int y);
    bit edge_flag;
    int dir;
    pixel_at(x, y, edge_flag, dir);
    pix_valid <= 1'b1;
    pix_edge <= edge_flag;
    pix_dir <= 6'(dir);
    pix_x <= 10'(x);
    pix_y <= 10'(y);
    model.add_pixel(x, y, edge_flag, dir);
    if (virus_window) begin
      virus_pixels++;
      if (edge_flag) begin
        track_virus_word(x, y, dir);
      end
    end
  endfunction

  function automatic void start_frame(step_t step);
    pattern = step.pattern;
    edge_percent = step.edge_percent;
    model.configure(step.width, step.height, step.threshold, step.bank);
    model.start_frame();
    clear_tracking();
    for (int b = 0; b < NUM_BINS; b++) begin
      last_word[b] = -1;
    end
    ctl_bank <= step.bank[0];
    ctl_width_m1 <= 10'(step.width - 1);
    ctl_height_m1 <= 10'(step.height - 1);
    ctl_threshold <= 8'(step.threshold);
    set_command(CMD_FRAME_START, 0, 1'b0, 1'b0);
  endfunction

  // Rows 8 to 15 take no vote of a frame of up to 64 lines, so clearing them in the blanking
  // changes no result, while the line's last votes are still in flight.
  function automatic void line_command(step_t step, int y, bit clear);
    int group;
    group = y >> 3;
    if (clear) begin
      set_command(CMD_CLEAR_ROW, 8 + y % 8 + 16 * int'($urandom % 8), 1'b0, 1'b0);
    end else begin
      send_pass(y == step.last_line ? (group > 7 ? group - 7 : 0) : group - 7, 1'b1);
    end
  endfunction

  // one frame from its start command to the end of its flush, checked against the model
  task automatic run_frame(step_t step);
    int group;
    int last_row;
    int first_flush;
    int commands[$];
    longint flush_start;
    bit command_late;
    bit command_clear;
    bit done;

    if (step.clear_lines != 0 && step.height > 64) begin
      fail("bench error: row clears in the lines need a frame of at most 64 lines");
    end

    // settings change with the start command, which comes with the first pixel
    start_frame(step);
    done = 1'b0;
    fork
      begin
        for (int y = 0; y <= step.last_line; y++) begin
          if (pattern == PATTERN_VIRUS && y == 32) begin
            virus_window = 1'b1;
            $display("FIGURE virus_start_ns %0d", longint'($realtime));
          end
          if (pattern == PATTERN_VIRUS && y == 64) begin
            virus_window = 1'b0;
            $display("FIGURE virus_end_ns %0d", longint'($realtime));
          end
          group = y >> 3;
          command_late = 1'b0;
          command_clear = step.clear_lines != 0 && y != step.last_line && !(y % 8 == 7 && group >= 7);
          for (int x = 0; x < step.width; x++) begin
            drive_pixel(x, y);

            // the pass of a line group comes with its last pixel or one cycle later
            if (x == step.width - 1 && (command_clear || y == step.last_line || (y % 8 == 7 && group >= 7))) begin
              command_late = ($urandom % 2) == 1;
              if (!command_late) begin
                line_command(step, y, command_clear);
              end
            end
            cycle();
            ctl_cmd_valid <= 1'b0;
          end
          pix_valid <= 1'b0;
          pix_edge <= 1'b0;
          if (command_late) begin
            line_command(step, y, command_clear);
          end
          if (y != step.last_line && y % 8 == 7 && group >= 7) begin
            pass_measure = 1'b1;
            pass_busy_seen = 1'b0;
            pass_pixel_cycle = cycle_count;
          end
          if (y != step.last_line) begin
            repeat (BLANK_CYCLES + step.extra_blank) begin
              cycle();
              ctl_cmd_valid <= 1'b0;
            end
          end
        end

        // flush: passes up to lower row G+1, then row clears, each once sts_busy is low
        flush_start = cycle_count;
        if (command_late) begin
          cycle();
          ctl_cmd_valid <= 1'b0;
        end
        repeat (CMD_QUIET_CYCLES) cycle();
        last_row = step.last_line >> 3;
        first_flush = last_row > 7 ? last_row - 7 : 0;
        for (int lower_row = first_flush + 1; lower_row <= last_row + 1; lower_row++) begin
          commands.push_back(lower_row);
        end
        for (int row = last_row + 1; row <= last_row + 7 && row <= (step.height - 1) >> 3; row++) begin
          commands.push_back(-row);
        end
        foreach (commands[i]) begin
          wait_idle(4000);
          if (commands[i] > 0) begin
            send_pass(commands[i], commands[i] <= last_row);
          end else begin
            set_command(CMD_CLEAR_ROW, -commands[i], 1'b0, 1'b0);
          end
          cycle();
          ctl_cmd_valid <= 1'b0;
          repeat (CMD_QUIET_CYCLES) cycle();
        end
        wait_idle(4000);
        done = 1'b1;
      end

      // the idle bank is rewritten and read back while the frame runs
      begin
        logic [31:0] word;
        logic [31:0] rdata;
        int latency;
        int dir;
        int half;
        if (step.rewrite_idle != 0) begin
          repeat (200 + $urandom % 500) cycle();
          for (int count = 0; count < 6 && !done; count++) begin
            dir = $urandom % 64;
            half = $urandom % TABLE_HALVES;
            word = $urandom;
            table_access(1'b1, dir, 1 - step.bank, half, word, rdata, latency);
            table_copy[dir][1 - step.bank][half] = word & table_word_mask(half);
            model.set_table_word(PART, dir, 1 - step.bank, word, half);
            check(latency <= step.width + BLANK_CYCLES + 16, $sformatf("table write waited %0d cycles", latency));
            table_access(1'b0, dir, 1 - step.bank, half, '0, rdata, latency);
            check(rdata === (word & table_word_mask(half)),
                  $sformatf("table read during a frame gave %h, expected %h", rdata, word & table_word_mask(half)));
            check(latency <= step.width + BLANK_CYCLES + 16, $sformatf("table read waited %0d cycles", latency));
          end
        end
      end
    join

    if (int'(cycle_count - flush_start) > flush_cycles_max) begin
      flush_cycles_max = int'(cycle_count - flush_start);
    end
    check(cycle_count - flush_start < FRAME_GAP_CYCLES, $sformatf("flush took %0d cycles", cycle_count - flush_start));
    repeat (8) cycle();
    check_frame(step);

    // the next frame may start 1,024 cycles after the last pixel
    while (cycle_count - flush_start < FRAME_GAP_CYCLES) begin
      cycle();
    end
  endtask

  // a frame dropped by a reset or BIST
  task automatic partial_frame(step_t step);
    int group;
    start_frame(step);
    for (int y = 0; y < step.count; y++) begin
      group = y >> 3;
      for (int x = 0; x < step.width; x++) begin
        drive_pixel(x, y);
        if (x == step.width - 1 && y % 8 == 7 && group >= 7) begin
          send_pass(group - 7, 1'b1);
        end
        cycle();
        ctl_cmd_valid <= 1'b0;
        if (y == step.count - 1 && x == step.col) begin
          break;
        end
      end
      pix_valid <= 1'b0;
      pix_edge <= 1'b0;
      if (y < step.count - 1) begin
        repeat (BLANK_CYCLES) cycle();
      end
    end
  endtask

  function automatic string beat_text(logic [RET_DATA_W-1:0] data);
    string text;
    text = "";
    for (int field = 0; field < 2 * NUM_BINS; field++) begin
      text = {text, $sformatf(" [c%0d b%0d hit %0d n %0d sx %0d sy %0d]", field / NUM_BINS, field % NUM_BINS,
                              data[field * RET_FIELD_W + 14], data[field * RET_FIELD_W + 6 +: 8],
                              data[field * RET_FIELD_W + 3 +: 3], data[field * RET_FIELD_W +: 3])};
    end
    return text;
  endfunction

  function automatic string bin_counts(int counts[NUM_BINS]);
    string text;
    text = $sformatf("%0d", counts[0]);
    for (int b = 1; b < NUM_BINS; b++) begin
      text = {text, $sformatf("+%0d", counts[b])};
    end
    return text;
  endfunction

  function automatic void check_frame(step_t step);
    int last_row;
    int rows_seen[int];
    logic [RET_DATA_W-1:0] expected;
    int mismatches;
    int hits;

    model.finish(step.last_line);
    last_row = step.last_line >> 3;
    mismatches = 0;
    hits = 0;

    // every row 0 to G emitted once, 64 beats each
    check(emit_rows.size() == 0 && beat_index == 0,
          $sformatf("%0d emitting passes still waiting for beats (pair %0d)", emit_rows.size(), beat_index));
    check(beat_rows.size() == PAIRS * (last_row + 1),
          $sformatf("%0d retire beats, expected %0d", beat_rows.size(), PAIRS * (last_row + 1)));
    foreach (beat_rows[i]) begin
      expected = model.retire_beat(PART, beat_rows[i], beat_pairs[i]);
      rows_seen[beat_rows[i]] = 1;
      for (int field = 0; field < 2 * NUM_BINS; field++) begin
        hits += int'(expected[field * RET_FIELD_W + 14]);
      end
      checks++;
      if (beat_data[i] !== expected) begin
        mismatches++;
        if (mismatches <= 6) begin
          fail($sformatf("row %0d pair %0d:\n  got     %s\n  expected%s", beat_rows[i], beat_pairs[i],
                         beat_text(beat_data[i]), beat_text(expected)));
        end else begin
          errors++;
        end
      end
    end
    check(rows_seen.num() == last_row + 1, $sformatf("%0d distinct rows emitted, expected %0d", rows_seen.num(), last_row + 1));

    // vote strobes
    for (int b = 0; b < NUM_BINS; b++) begin
      check(votes_seen[b] == model.bin_applied[NUM_BINS * PART + b],
            $sformatf("bin %0d: %0d votes applied, expected %0d", b, votes_seen[b], model.bin_applied[NUM_BINS * PART + b]));
      check(drops_seen[b] == model.bin_dropped[NUM_BINS * PART + b],
            $sformatf("bin %0d: %0d votes dropped, expected %0d", b, drops_seen[b], model.bin_dropped[NUM_BINS * PART + b]));
    end
    frames_checked++;
    hits_checked += hits;
    last_frame_hits = hits;
    $display("frame %0d: %0d x %0d, last line %0d, threshold %0d, bank %0d: votes %s, drops %s, hits %0d, beat mismatches %0d",
             frames_checked, step.width, step.height, step.last_line, step.threshold, step.bank, bin_counts(votes_seen),
             bin_counts(drops_seen), hits, mismatches);
  endfunction

  // BIST ends with the clear sweep, which also empties the table
  // A table write of zero may come with the start. It is answered before or after the test,
  // and the table is empty after the sweep either way.
  task automatic bist_run(bit with_table);
    int length;
    logic [31:0] rdata;
    int latency;
    fork
      begin
        if (with_table) begin
          table_access(1'b1, 5, 0, 0, '0, rdata, latency);
        end
      end
      begin
        bist_start <= 1'b1;
        cycle();
        bist_start <= 1'b0;
        wait_busy_pulse(16, BIST_LIMIT, "BIST", length);
      end
    join
    $display("FIGURE bist_cycles %0d", length);

    // March C- through each accumulator port in turn, one operation a cycle, then the sweep
    check(length >= 2 * MARCH_RUN_CYCLES + ACC_WORDS,
          $sformatf("BIST and sweep took %0d cycles, too few for March C- through both accumulator ports", length));
    cycle();
    check(bist_done === 1'b1 && bist_fail === '0, $sformatf("BIST: bist_done %b, bist_fail %b", bist_done, bist_fail));
    forget_table();
  endtask

  // a reset in the middle of March C-, after which the sweep empties the table again
  task automatic bist_reset(int cycles);
    bist_start <= 1'b1;
    cycle();
    bist_start <= 1'b0;
    repeat (cycles) cycle();
    check(sts_busy === 1'b1, "BIST runs when the reset comes");
    reset_and_sweep(RESET_CYCLES);
    forget_table();
  endtask

  // Brings the partition into a busy state and runs it on for offset more edges. Votes come from
  // an edge in every pixel, so that each pipeline stage holds the last vote at one offset.
  task automatic enter_busy(int state, int offset);
    step_t frame;
    int dir;
    int bank;
    int half;
    case (state)
      BUSY_VOTES: begin
        frame = blank_step(STEP_PARTIAL);
        frame.width = 64;
        frame.height = 64;
        frame.threshold = 2;
        frame.edge_percent = 100;
        frame.count = 2;
        frame.col = 40;
        partial_frame(frame);
      end
      BUSY_PENDING: pending_line();
      BUSY_PASS: begin
        pending_line();
        send_pass(1, 1'b1);
        cycle();
        ctl_cmd_valid <= 1'b0;
      end
      BUSY_CLEAR: begin
        set_command(CMD_CLEAR_ROW, $urandom % 16, 1'b0, 1'b0);
        cycle();
        ctl_cmd_valid <= 1'b0;
      end
      BUSY_TABLE_WRITE,
      BUSY_TABLE_READ: begin
        dir = $urandom % 64;
        bank = $urandom % 2;
        half = $urandom % TABLE_HALVES;
        if (state == BUSY_TABLE_READ) begin
          table_write(dir, 0, $urandom | 32'h1, half);
          table_write(dir, 1, $urandom | 32'h1, half);
        end
        tbl_req <= 1'b1;
        tbl_write <= state == BUSY_TABLE_WRITE;
        tbl_addr <= table_port_addr(dir, bank, half);
        tbl_wdata <= $urandom;
        cycle();
        tbl_req <= 1'b0;
      end
      BUSY_BIST: begin
        bist_start <= 1'b1;
        cycle();
        bist_start <= 1'b0;
      end
      BUSY_SWEEP: apply_reset(RESET_CYCLES);
      default: fail($sformatf("bench error: unknown busy state %0d", state));
    endcase
    repeat (offset) cycle();
  endtask

  // A reset with the clock stopped from a busy state. After it the sweep must take its normal
  // length, a pass must find no pending flag, and the table must read as cleared.
  task automatic busy_reset(step_t step);
    int length;
    enter_busy(step.select, step.count);
    stopped_reset(step.hold_ns, step.start_ns, step.scan);

    // scan_mode falls between edges, so that the partition stays out of reset and its clock gates close again
    if (step.scan) begin
      fork
        begin
          repeat (step.scan_edges - 1) cycle();
          #(period_ns / 4.0);
          scan_mode <= 1'b0;
        end
      join_none
    end
    sweep_check(step.scan, length);
    empty_pass();
    for (int access = 0; access < 4; access++) begin
      table_check($urandom % 64, $urandom % 2);
    end
    stopped_resets++;
    scan_resets += int'(step.scan);
  endtask

  // the first access after a sweep, read back and undone
  task automatic table_poke();
    for (int half = TABLE_HALVES - 1; half >= 0; half--) begin
      table_write(5, 1, 32'h1234_5678 + half, half);
      table_check(5, 1, half);
    end
    for (int half = 0; half < TABLE_HALVES; half++) begin
      table_check(5, 1, half);
      table_write(5, 1, 32'h0, half);
    end
  endtask

  task automatic run_steps();
    logic [ENTRY_W-1:0] words[64][2];
    foreach (steps[i]) begin
      case (steps[i].kind)
        STEP_RESET: reset_and_sweep(RESET_CYCLES);
        STEP_RESET_ONLY: apply_reset(RESET_CYCLES);
        STEP_IDLE: repeat (steps[i].count) cycle();
        STEP_EXPECT_BUSY: check(sts_busy === 1'b1, "a pass runs when the reset comes");
        STEP_TABLE: begin
          make_table(steps[i], words);
          table_load(words);
        end
        STEP_TABLE_CHECK: table_check_all();
        STEP_TABLE_POKE: table_poke();
        STEP_MODEL_CLEAR: model = new();
        STEP_PLAN_CLEAR: plan.delete();
        STEP_PLAN_VOTES: plan_votes(steps[i]);
        STEP_FRAME: run_frame(steps[i]);
        STEP_PARTIAL: partial_frame(steps[i]);
        STEP_BIST: bist_run(steps[i].count != 0);
        STEP_EXPECT_HITS: check(last_frame_hits == steps[i].count,
                                $sformatf("%0d hits in the frame, %0d planned", last_frame_hits, steps[i].count));
        STEP_EXPECT_BIST: check(bist_done === 1'b1 && bist_fail === '0, "BIST result held until the next start");
        STEP_SCAN_RESET: scan_reset();
        STEP_EMPTY_PASS: empty_pass();
        STEP_PENDING_LINE: pending_line();
        STEP_BIST_RESET: bist_reset(steps[i].count);
        STEP_BUSY_RESET: busy_reset(steps[i]);
        default: begin
          check(virus_word_repeats == 0, $sformatf("%0d consecutive votes shared a word", virus_word_repeats));
          check(virus_pixels == 32 * 1024, $sformatf("%0d pixels in the workload window", virus_pixels));
          check(virus_votes == NUM_BINS * virus_pixels, $sformatf("%0d votes for %0d pixels", virus_votes, virus_pixels));
          $display("FIGURE votes_per_cycle %0.3f", real'(virus_votes) / real'(virus_pixels));
        end
      endcase
    end
  endtask

  // tests

  // Resets with the clock stopped from every busy state but votes, with every pass_step-th edge of a
  // pass and every clear_step-th edge of a row clear. Resets around the table reads of ones leave a
  // compare of ones pending.
  function automatic void add_stopped_resets(bit scan, int pass_step, int clear_step);
    for (int offset = 0; offset < 6; offset++) begin
      add_busy_reset(BUSY_TABLE_WRITE, offset, scan);
      add_busy_reset(BUSY_TABLE_READ, offset, scan);
    end
    for (int offset = 0; offset < 4; offset++) begin
      add_busy_reset(BUSY_PENDING, offset, scan);
    end
    for (int offset = 0; offset < 86; offset += pass_step) begin
      add_busy_reset(BUSY_PASS, offset, scan);
    end
    for (int offset = 0; offset < 40; offset += clear_step) begin
      add_busy_reset(BUSY_CLEAR, offset, scan);
    end
    foreach (bist_offsets[i]) begin
      add_busy_reset(BUSY_BIST, bist_offsets[i], scan);
    end
    for (int run = 0; run < 2; run++) begin
      foreach (table_ones_reads[i]) begin
        for (int offset = -2; offset < 4; offset++) begin
          add_busy_reset(BUSY_BIST, run * MARCH_RUN_CYCLES + table_ones_reads[i] + BIST_CHECK_EDGE + offset, scan);
        end
      end
    end
    foreach (sweep_offsets[i]) begin
      add_busy_reset(BUSY_SWEEP, sweep_offsets[i], scan);
    end
  endfunction

  function automatic void build_steps(string name);
    int bank;
    int height;
    add(STEP_RESET);
    case (name)

      // resets alone, in a line, in a pass, in the sweep and in scan mode, and the first access after each
      "reset": begin
        add(STEP_TABLE_POKE);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 60);
        add(STEP_TABLE_CHECK);
        add_frame(96, 80, 2, 0, 79, PATTERN_RANDOM, 40);
        add_partial(96, 80, 1, 3, 40);
        add(STEP_RESET);
        add(STEP_TABLE_CHECK);
        add(STEP_MODEL_CLEAR);
        add_table(TABLE_RANDOM, 40, 60);
        add_partial(64, 128, 0, 72, -1);
        add(STEP_IDLE, 30);
        add(STEP_EXPECT_BUSY);
        add(STEP_RESET_ONLY);
        add(STEP_IDLE, 100);
        add(STEP_RESET);
        add(STEP_EMPTY_PASS);
        add(STEP_PENDING_LINE);
        add(STEP_RESET);
        add(STEP_EMPTY_PASS);
        add(STEP_TABLE_CHECK);
        add(STEP_MODEL_CLEAR);
        add_table(TABLE_RANDOM, 40, 60);
        add_frame(64, 128, 3, 0, 127, PATTERN_RANDOM, 60);
        add(STEP_SCAN_RESET);
        add(STEP_MODEL_CLEAR);
        add_frame(40, 24, 5, 0, 23, PATTERN_RANDOM, 40);
      end

      // hand-placed maxima, threshold 4
      "peaks": begin
        add_table(TABLE_PLAN);
        add(STEP_PLAN_CLEAR);
        add_votes(0, 10, 30, 10, 1024, 200);
        add_votes(0, 10, 29, 3, 1024, 200);
        add_votes(0, 10, 31, 5, 1024, 200);
        add_votes(0, 9, 30, 2, 1024, 200);
        add_votes(0, 11, 30, 4, 1024, 200);
        add_votes(0, 14, 52, 300, 1024, 200);
        add_votes(0, 15, 50, 300, 1024, 200);
        add_votes(0, 15, 51, 300, 1024, 200);
        add_votes(1, 3, 10, 20, 1024, 200);
        add_votes(1, 3, 11, 20, 1024, 200);
        add_votes(1, 6, 20, 15, 1024, 200);
        add_votes(1, 7, 20, 15, 1024, 200);
        add_votes(2, 18, 40, 12, 1024, 200);
        add_votes(0, 20, 60, 30, 1024, 200);
        add_votes(1, 21, 61, 25, 1024, 200);
        add_votes(0, 0, 0, 7, 1024, 200);
        add_votes(1, 0, 127, 9, 1024, 200);
        add_votes(0, 24, 127, 6, 1024, 200);
        add_votes(1, 24, 0, 5, 1024, 200);
        add_votes(1, 12, 90, 3, 1024, 200);
        add_votes(1, 14, 53, 200, 1024, 200);
        add_votes(3, 5, 70, 18, 1024, 200);
        add_votes(3, 5, 71, 18, 1024, 200);
        add_votes(3, 12, 100, 9, 1024, 200);
        add_frame(1024, 200, 4, 0, 199, PATTERN_PLAN, 0);
        add(STEP_EXPECT_HITS, PEAK_HITS[NUM_BINS - 1]);

        // threshold 0 acts as 1
        add(STEP_PLAN_CLEAR);
        add_votes(0, 2, 2, 1, 64, 40);
        add_votes(1, 3, 5, 1, 64, 40);
        add_frame(64, 40, 0, 0, 39, PATTERN_PLAN, 0);
        add(STEP_EXPECT_HITS, THRESHOLD_ZERO_HITS[NUM_BINS - 1]);
      end

      // repeated votes on one word at every distance, dense enough to saturate, then sparse,
      // then with a row clear at the end of every line without a pass
      "merge": begin
        add_table(TABLE_MERGE);
        add_frame(128, 96, 30, 0, 95, PATTERN_MERGE, 95);
        add_frame(128, 72, 6, 1, 71, PATTERN_MERGE, 25);
        add_frame(64, 64, 1, 0, 63, PATTERN_MERGE, 30, 0, 0, 1);
      end

      // random frames back to back, early ends, bank switches and idle-bank writes
      "random": begin
        add_table(TABLE_RANDOM, 64, 64);
        bank = 0;
        for (int frame = 0; frame < 5; frame++) begin
          height = 8 + $urandom % 150;
          add_frame(16 + $urandom % 300, height, $urandom % 10, bank, $urandom % 2 == 0 ? height - 1 : $urandom % height,
                    PATTERN_RANDOM, 10 + $urandom % 50, $urandom % 4, 1);
          bank = 1 - bank;
        end
      end

      // full height (lower row 128), nine passes and seven clears, then a frame on the cleared rows
      "flush": begin
        add_table(TABLE_RANDOM, 12, 56);
        add_frame(16, 1024, 2, 0, 1023, PATTERN_RANDOM, 30);
        add_frame(16, 1024, 2, 1, 500, PATTERN_RANDOM, 50);
        add_frame(16, 64, 1, 0, 63, PATTERN_RANDOM, 10);
        add_frame(40, 20, 1, 1, 19, PATTERN_RANDOM, 40);
        add_frame(8, 1, 1, 0, 0, PATTERN_RANDOM, 40);
        add_frame(24, 60, 1, 0, 13, PATTERN_RANDOM, 40);
      end

      // BIST after reset, a reset in BIST, then BIST with votes in flight and a table write, then a clean frame
      "bist": begin
        add(STEP_BIST);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 56);
        add(STEP_BIST_RESET, 200 + $urandom % 9000);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 56);
        add_partial(200, 100, 0, 12, 120);
        add(STEP_BIST, 1);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 56);
        add_frame(200, 100, 2, 0, 99, PATTERN_RANDOM, 40);
        add(STEP_EXPECT_BIST);
      end

      // resets with the clock stopped from busy states, in each cycle of a pass, a row clear and
      // a table access, then a frame and a BIST
      "clock_stop": begin
        for (int offset = 0; offset < 8; offset++) begin
          add_busy_reset(BUSY_VOTES, offset, 1'b0);
        end
        add_table(TABLE_RANDOM, 40, 56);
        add_frame(48, 40, 2, 0, 39, PATTERN_RANDOM, 40);
        add_stopped_resets(1'b0, 1, 3);
        add(STEP_TABLE_POKE);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 56);
        add_frame(48, 40, 2, 1, 39, PATTERN_RANDOM, 40);
        add(STEP_BIST);
      end

      // the same in scan_mode, which the partition leaves with the pin
      "scan_stop": begin
        for (int offset = 0; offset < 8; offset++) begin
          add_busy_reset(BUSY_VOTES, offset, 1'b1);
        end
        add_stopped_resets(1'b1, 5, 8);
        add(STEP_TABLE_POKE);
        add(STEP_TABLE_CHECK);
        add_table(TABLE_RANDOM, 40, 56);
        add_frame(48, 40, 2, 0, 39, PATTERN_RANDOM, 40);
        add(STEP_BIST);
      end

      // every pixel an edge, lines 32 to 63 measured
      "workload": begin
        add_table(TABLE_VIRUS);
        add_frame(1024, 96, 16, 0, 95, PATTERN_VIRUS, 100);
        add(STEP_WORKLOAD_CHECK);
      end

      default: fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // watchdog
  initial begin
    longint limit_cycles;
    limit_cycles = 3000000;
    #1;
    #(real'(limit_cycles) * period_ns);
    fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    build_steps(test_name);
    run_steps();

    repeat (10) cycle();
    if (flush_cycles_max > 0) begin
      $display("FIGURE flush_cycles %0d", flush_cycles_max);
    end
    if (pass_cycles_max > 0) begin
      check(pass_cycles_max <= BLANK_CYCLES, $sformatf("a pass kept sts_busy high %0d cycles after the last pixel", pass_cycles_max));
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
    end
    if (stopped_resets > 0) begin
      $display("%0d resets with the clock stopped, %0d of them in scan_mode", stopped_resets, scan_resets);
    end
    $display("%0d frames checked, %0d hits, %0d checks, %0d errors, %0d cycles", frames_checked, hits_checked, checks,
             errors, cycle_count);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
