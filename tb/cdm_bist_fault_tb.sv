`timescale 1ns / 1ps

// fault hooks on one write port of a core
// A write is seen at the core's own clock and enables, and the cell is changed after the write has
// landed, well before the next edge.
`define BIST_FAULT_PORT(INDEX, PORT, CORE, ARRAY, CLOCK, ENABLE, WRITE, ADDRESS) \
  always @(posedge CORE.CLOCK) begin \
    int written; \
    logic [63:0] old_word; \
    logic [63:0] new_word; \
    if (fault_memory == INDEX && CORE.ENABLE === 1'b1 && CORE.WRITE === 1'b1 && !$isunknown(CORE.ADDRESS)) begin \
      written = int'(CORE.ADDRESS); \
      old_word = 64'(CORE.ARRAY[written]); \
      #(FAULT_DELAY); \
      new_word = 64'(CORE.ARRAY[written]); \
      if (written == fault_address && faulty_word(PORT, old_word, new_word) !== new_word) begin \
        CORE.ARRAY[written] = faulty_word(PORT, old_word, new_word); \
        fault_changes++; \
      end \
      if (written == fault_address && couples(PORT, old_word, new_word) && written + 1 < memories[INDEX].words) begin \
        CORE.ARRAY[written + 1][fault_bit] = ~CORE.ARRAY[written + 1][fault_bit]; \
        fault_changes++; \
      end \
    end \
  end

`define BIST_FAULT_1P(INDEX, CORE) \
  `BIST_FAULT_PORT(INDEX, PORT_A, CORE, memory, CLK_MUX, MEN_MUX, WEN_MUX, ADDR_MUX) \
  initial begin \
    found_words[INDEX] = $size(CORE.memory); \
    found_width[INDEX] = $bits(CORE.memory[0]); \
  end

`define BIST_FAULT_2P(INDEX, CORE) \
  `BIST_FAULT_PORT(INDEX, PORT_A, CORE, mem_arr, A_CLK_MUX, A_MEN_MUX, A_WEN_MUX, A_ADDR_MUX) \
  `BIST_FAULT_PORT(INDEX, PORT_B, CORE, mem_arr, B_CLK_MUX, B_MEN_MUX, B_WEN_MUX, B_ADDR_MUX) \
  initial begin \
    found_words[INDEX] = $size(CORE.mem_arr); \
    found_width[INDEX] = $bits(CORE.mem_arr[0]); \
  end

module cdm_bist_fault_tb;

  import cdm_pkg::*;

  // register map
  localparam logic [15:0] ADDR_COMMAND = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0034;
  localparam logic [31:0] COMMAND_BIST_START = 32'h4;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h40;
  localparam logic [31:0] STATUS_BUSY = 32'h18;
  localparam logic [31:0] BIST_DONE = 32'h1;
  localparam logic [31:0] BIST_FAIL = 32'h2;

  // bench limits
  localparam real PIX_PERIOD = 8.695;
  localparam real APB_PERIOD = 20.0;
  localparam real FAULT_DELAY = 1.0;
  localparam int APB_TIMEOUT = 2000;
  localparam int BIST_LIMIT = 60000;

  // one fail bit for each SRAM, from bit 32 - NUM_SRAMS up in the order of the memories below
  localparam int MEMORIES = NUM_SRAMS;
  localparam int FAIL_BITS = 32 - MEMORIES;

  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    TRANSITION,
    COUPLING
  } fault_kind_t;

  typedef enum int {
    BOTH_PORTS,
    PORT_A,
    PORT_B
  } fault_port_t;

  // A two-port accumulator is tested twice, reading on A and writing on B, then the reverse. A fault
  // on the writes of port A alone is seen only by the reads of port B, and the other way round.
  typedef struct {
    string name;
    int words;
    int width;
    int address;
    int bit_index;
    fault_port_t transition_port;
    fault_port_t coupling_port;
  } memory_t;

  // Planted places, one per memory, of the partitions' accumulators by bin and their offset tables, then
  // of the top's memories. The coupling fault flips the same bit of the next address.
  memory_t accumulator_places[3][NUM_PARTS] = '{
    '{'{"", 512, 32, 0, 0, PORT_A, PORT_B}, '{"", 512, 32, 290, 17, PORT_B, PORT_A},
      '{"", 512, 32, 64, 25, PORT_A, PORT_B}, '{"", 512, 32, 447, 12, PORT_B, PORT_A}},
    '{'{"", 512, 32, 137, 9, PORT_B, PORT_A}, '{"", 512, 32, 510, 31, PORT_A, PORT_B},
      '{"", 512, 32, 383, 3, PORT_B, PORT_A}, '{"", 512, 32, 31, 28, PORT_A, PORT_B}},
    '{'{"", 512, 32, 300, 5, PORT_A, PORT_B}, '{"", 512, 32, 77, 14, PORT_B, PORT_A},
      '{"", 512, 32, 508, 22, PORT_A, PORT_B}, '{"", 512, 32, 1, 30, PORT_B, PORT_A}}
  };
  memory_t table_places[NUM_PARTS] = '{
    '{"", TABLE_WORDS, TABLE_WIDTH, 5, 40, BOTH_PORTS, BOTH_PORTS},
    '{"", TABLE_WORDS, TABLE_WIDTH, TABLE_WORDS - 2, TABLE_WIDTH - 1, BOTH_PORTS, BOTH_PORTS},
    '{"", TABLE_WORDS, TABLE_WIDTH, 0, 0, BOTH_PORTS, BOTH_PORTS},
    '{"", TABLE_WORDS, TABLE_WIDTH, TABLE_WORDS / 2 + 1, 21, BOTH_PORTS, BOTH_PORTS}
  };
  memory_t top_places[4] = '{
    '{"detection list", 256, 32, 254, 31, BOTH_PORTS, BOTH_PORTS},
    '{"TRI_LO", 512, 32, 255, 6, BOTH_PORTS, BOTH_PORTS},
    '{"TRI_HI", 512, 32, 100, 19, BOTH_PORTS, BOTH_PORTS},
    '{"crater table", 512, 32, 509, 30, BOTH_PORTS, BOTH_PORTS}
  };
  memory_t memories[MEMORIES];

  initial begin
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        memories[PART_SRAMS * part + bin] = accumulator_places[bin][part];
        memories[PART_SRAMS * part + bin].name = $sformatf("p%0d accumulator bin %0d", part, bin);
      end
      memories[PART_SRAMS * part + NUM_BINS] = table_places[part];
      memories[PART_SRAMS * part + NUM_BINS].name = $sformatf("p%0d offset table", part);
    end
    foreach (top_places[memory]) begin
      memories[NUM_PARTS * PART_SRAMS + memory] = top_places[memory];
    end
  end

  `include "cdm_top_ports.svh"

  // the east port takes every record
  initial match_ready = 1'b1;

  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  always #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;

  // planted fault
  int fault_memory = -1;
  fault_kind_t fault_kind = NO_FAULT;
  fault_port_t fault_port = BOTH_PORTS;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_changes = 0;

  int found_words[MEMORIES];
  int found_width[MEMORIES];
  int errors = 0;

  function automatic bit port_matches(fault_port_t port);
    return fault_port == BOTH_PORTS || fault_port == port;
  endfunction

  function automatic logic [63:0] faulty_word(fault_port_t port, logic [63:0] old_word, logic [63:0] new_word);
    logic [63:0] word;
    word = new_word;
    case (fault_kind)
      STUCK_0: word[fault_bit] = 1'b0;
      STUCK_1: word[fault_bit] = 1'b1;
      TRANSITION: begin
        if (port_matches(port) && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
          word[fault_bit] = 1'b0;
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic bit couples(fault_port_t port, logic [63:0] old_word, logic [63:0] new_word);
    return fault_kind == COUPLING && port_matches(port) && !$isunknown({old_word[fault_bit], new_word[fault_bit]}) &&
           old_word[fault_bit] != new_word[fault_bit];
  endfunction

  // Hooks on the kit cores, indexed as the fail bits. The netlists' escaped instance names come from an
  // include file that the make rule writes from them.
`ifdef BIST_FAULT_NETLIST
  `include "bist_fault_paths.svh"
`else
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_accumulator
    `BIST_FAULT_2P(bin, dut.u_voter0.g_bin[bin].u_accumulate.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist)
    `BIST_FAULT_2P(PART_SRAMS + bin, dut.u_voter1.g_bin[bin].u_accumulate.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist)
    `BIST_FAULT_2P(2 * PART_SRAMS + bin, dut.u_voter2.g_bin[bin].u_accumulate.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist)
    `BIST_FAULT_2P(3 * PART_SRAMS + bin, dut.u_voter3.g_bin[bin].u_accumulate.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
  if (TABLE_WIDTH == 48) begin : g_table_256x48
    `BIST_FAULT_1P(NUM_BINS, dut.u_voter0.u_address.u_table.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(PART_SRAMS + NUM_BINS, dut.u_voter1.u_address.u_table.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(2 * PART_SRAMS + NUM_BINS, dut.u_voter2.u_address.u_table.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(3 * PART_SRAMS + NUM_BINS, dut.u_voter3.u_address.u_table.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist)
  end else begin : g_table_64x64
    `BIST_FAULT_1P(NUM_BINS, dut.u_voter0.u_address.u_table.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(PART_SRAMS + NUM_BINS, dut.u_voter1.u_address.u_table.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(2 * PART_SRAMS + NUM_BINS, dut.u_voter2.u_address.u_table.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist)
    `BIST_FAULT_1P(3 * PART_SRAMS + NUM_BINS, dut.u_voter3.u_address.u_table.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist)
  end
  `BIST_FAULT_1P(4 * PART_SRAMS, dut.u_memories.u_list.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `BIST_FAULT_1P(4 * PART_SRAMS + 1, dut.u_memories.u_tri_lo.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `BIST_FAULT_1P(4 * PART_SRAMS + 2, dut.u_memories.u_tri_hi.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `BIST_FAULT_1P(4 * PART_SRAMS + 3, dut.u_memories.u_crater.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist)
`endif

  // apb transfers as firmware makes them
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $error("apb transfer to 0x%04h never ended", address);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      $error("write of 0x%08h to 0x%04h ended with pslverr %b", data, address, error);
      errors++;
    end
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      $error("read of 0x%04h ended with pslverr %b", address, error);
      errors++;
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
      if (polls > 400) begin
        $error("STATUS still busy (0x%02h)", status);
        $finish;
      end
    end while ((status & STATUS_BUSY) != 0);
  endtask

  // run selection
  string fault_set = "all";
  int first_memory = 0;
  int last_memory = MEMORIES - 1;
  int expect_offset = 0;
  int address_override = -1;
  int cases = 0;
  int misses = 0;

  function automatic string kind_name(fault_kind_t kind);
    case (kind)
      STUCK_0: return "stuck at 0";
      STUCK_1: return "stuck at 1";
      TRANSITION: return "transition 0 to 1";
      COUPLING: return "coupling";
      default: return "none";
    endcase
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string port_name(fault_port_t port);
    case (port)
      PORT_A: return "A";
      PORT_B: return "B";
      default: return "-";
    endcase
  endfunction

  // one BIST run with at most one planted fault
  task automatic run_case(input int memory, input fault_kind_t kind);
    logic [31:0] irq;
    logic [31:0] status;
    logic [31:0] expected;
    int expected_bit;
    int polls = 0;

    fault_kind = kind;
    fault_changes = 0;
    if (kind == NO_FAULT) begin
      fault_memory = -1;
      fault_port = BOTH_PORTS;
      expected = BIST_DONE;
      expected_bit = -1;
    end else begin
      fault_memory = memory;
      fault_address = address_override >= 0 ? address_override : memories[memory].address;
      fault_bit = memories[memory].bit_index;
      fault_port = kind == TRANSITION ? memories[memory].transition_port :
                   kind == COUPLING ? memories[memory].coupling_port : BOTH_PORTS;
      expected_bit = FAIL_BITS + (memory + expect_offset) % MEMORIES;
      expected = BIST_DONE | BIST_FAIL | (32'h1 << expected_bit);
    end

    write_reg(ADDR_COMMAND, COMMAND_BIST_START);
    do begin
      repeat (64) @(posedge clk_apb);
      read_reg(ADDR_IRQ_STATUS, irq);
      polls++;
      if (polls * 64 * APB_PERIOD > BIST_LIMIT * PIX_PERIOD) begin
        $error("BIST_DONE not seen after %0d cycles", BIST_LIMIT);
        $finish;
      end
    end while ((irq & IRQ_BIST_DONE) == 0);
    read_reg(ADDR_BIST_STATUS, status);
    write_reg(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    fault_memory = -1;

    cases++;
    if (status !== expected) begin
      misses++;
    end
    $display("%s %s %s %s %s %s 0x%08h  0x%08h  %s %s", pad(kind == NO_FAULT ? "none" : memories[memory].name, 21),
             pad(kind_name(kind), 18), pad(kind == NO_FAULT ? "-" : $sformatf("%0d", fault_address), 5),
             pad(kind == NO_FAULT ? "-" : $sformatf("%0d", fault_bit), 4), pad(port_name(fault_port), 5),
             pad(expected_bit < 0 ? "-" : $sformatf("%0d", expected_bit), 9), expected, status,
             pad($sformatf("%0d", fault_changes), 8), status === expected ? "pass" : "FAIL");
  endtask

  // watchdog
  initial begin
    #30ms;
    $error("watchdog: the run did not end");
    $finish;
  end

  initial begin
    void'($value$plusargs("faults=%s", fault_set));
    void'($value$plusargs("first_memory=%d", first_memory));
    void'($value$plusargs("last_memory=%d", last_memory));
    void'($value$plusargs("expect_offset=%d", expect_offset));
    void'($value$plusargs("fault_address=%d", address_override));
    if (!(fault_set inside {"all", "stuck"})) begin
      $error("+faults=%s is neither all nor stuck", fault_set);
      $finish;
    end

    repeat (20) @(posedge clk_pix);
    rst_pix_n = 1'b1;
    rst_apb_n = 1'b1;
    wait_idle();

    // every core reached, with its geometry
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (found_words[memory] != memories[memory].words || found_width[memory] != memories[memory].width) begin
        $error("%s is %0d x %0d, expected %0d x %0d", memories[memory].name, found_words[memory],
               found_width[memory], memories[memory].words, memories[memory].width);
        errors++;
      end
    end

    $display("%s %s %s %s %s %s %s %s %s %s", pad("memory", 21), pad("fault", 18), pad("word", 5), pad("bit", 4),
             pad("port", 5), pad("fail bit", 9), pad("expected", 11), pad("BIST_STATUS", 11), pad("changes", 8),
             "result");
    run_case(0, NO_FAULT);
    for (int memory = first_memory; memory <= last_memory; memory++) begin
      if (fault_set == "stuck") begin
        run_case(memory, memory % 2 == 0 ? STUCK_0 : STUCK_1);
      end else begin
        run_case(memory, STUCK_0);
        run_case(memory, STUCK_1);
        run_case(memory, TRANSITION);
        run_case(memory, COUPLING);
      end
    end

    $display("%0d cases, %0d missed, %0d bus errors", cases, misses, errors);
    if (misses != 0 || errors != 0 || cases < 2) begin
      $display("BIST FAULTS FAIL");
    end else begin
      $display("BIST FAULTS PASS");
    end
    $finish;
  end

endmodule
