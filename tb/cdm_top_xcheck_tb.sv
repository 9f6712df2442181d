`timescale 1ns / 1ps

module cdm_top_xcheck_tb;

  localparam real PIX_PERIOD = 8.695;
  localparam real APB_PERIOD = 20.0;
  localparam int WIDTH = 64;
  localparam int HEIGHT = 16;
  localparam int BLANK = 128;

  `include "cdm_top_ports.svh"

  // the east port takes every record
  initial match_ready = 1'b1;

  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  always #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;

  // control outputs known from the first edge after reset
  bit checking = 0;
  int pix_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;

  always @(negedge clk_pix) begin
    if (checking) begin
      pix_checks++;
      if ($isunknown({match_valid, match_irq, scan_out})) begin
        unknowns++;
        $error("unknown at %0t: match_valid %b match_irq %b scan_out %b", $time, match_valid, match_irq, scan_out);
      end
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        $error("unknown at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // apb transfers
  int transfers = 0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data);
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
      if (waited > 200) begin
        $error("apb transfer to %h never ended", address);
        break;
      end
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    transfers++;
  endtask

  // frames of edge pixels with random directions
  task automatic frame();
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        @(posedge clk_pix);
        pix_valid <= 1'b1;
        pix_edge <= ($urandom_range(3) == 0);
        pix_dir <= 6'($urandom);
        pix_sol <= (x == 0);
        pix_eol <= (x == WIDTH - 1);
        pix_sof <= (x == 0 && y == 0);
        pix_eof <= (x == WIDTH - 1 && y == HEIGHT - 1);
      end
      @(posedge clk_pix);
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
      pix_eol <= 1'b0;
      pix_sof <= 1'b0;
      pix_eof <= 1'b0;
      repeat (BLANK) @(posedge clk_pix);
    end
    repeat (1200) @(posedge clk_pix);
  endtask

  task automatic configure();
    apb_access(1'b1, 16'h0008, 32'((HEIGHT - 1) << 16 | (WIDTH - 1)));
    apb_access(1'b1, 16'h000C, 32'h2);
    apb_access(1'b1, 16'h0020, 32'hFF);
    for (int direction = 0; direction < 64; direction += 9) begin
      apb_access(1'b1, 16'h1000 | 16'(direction << 3), 32'h03FD_FE02);
    end
    apb_access(1'b0, 16'h0000, '0);
    apb_access(1'b0, 16'h0018, '0);
  endtask

  // watchdog
  initial begin
    #20ms;
    $error("watchdog: the run did not end");
    $finish;
  end

  initial begin
    void'($urandom(1));
    repeat (20) @(posedge clk_pix);
    rst_pix_n = 1'b1;
    rst_apb_n = 1'b1;
    @(posedge clk_pix);
    checking = 1;

    // traffic before enable, while frames are ignored and registers and tables are set up
    fork
      frame();
      configure();
    join
    apb_access(1'b1, 16'h0004, 32'h1);

    // traffic after enable, with a matcher start and the interrupt status
    frame();
    fork
      frame();
      begin
        apb_access(1'b1, 16'h0014, 32'h1);
        apb_access(1'b0, 16'h001C, '0);
        apb_access(1'b1, 16'h001C, 32'hFF);
      end
    join
    apb_access(1'b0, 16'h0024, '0);
    repeat (2000) @(posedge clk_pix);

    $display("%0d pixel-clock checks, %0d apb-clock checks, %0d transfers, %0d unknowns", pix_checks, apb_checks,
             transfers, unknowns);
    if (unknowns != 0 || pix_checks < 1000 || apb_checks < 100 || transfers < 10) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
