  // top ports, idle with both resets asserted
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;

  // pixel port
  logic pix_valid = 1'b0;
  logic pix_edge = 1'b0;
  logic [5:0] pix_dir = '0;
  logic pix_sol = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eof = 1'b0;

  // apb port
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // east port
  logic match_valid;
  logic match_ready = 1'b0;
  logic [31:0] match_data;
  logic match_irq;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  cdm_top dut (.*);
