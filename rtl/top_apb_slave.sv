module top_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // south pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the pixel domain
  output logic        request,
  output logic [13:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        pixel_alive
);

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:2] paddr_q;
  logic [31:0] pwdata_q;
  logic        ack_sync;
  logic        alive_sync;
  logic        ready_delayed;
  logic [1:0]  settle;
  logic        access;
  logic        handshake_idle;
  logic        launch;

  // south pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // the acknowledge resets to busy, so a request after a reset waits for the real one
  cdm_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  cdm_sync #(
    .RESET_VALUE(1'b0)
  ) u_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pixel_alive),
    .q(alive_sync)
  );

  // the synchronizers hold their reset values for two cycles after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // the registered inputs still show the ended access for two cycles
  assign access = psel_q & penable_q & !apb_pready & !ready_delayed & !request & settle[1];
  assign handshake_idle = !request & !ack_sync;
  assign launch = access & alive_sync & handshake_idle;

  // holding registers
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_address <= paddr_q;
      hold_write <= pwrite_q;
      hold_wdata <= pwdata_q;
    end
  end

  // transfer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      ready_delayed <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      ready_delayed <= apb_pready;

      if (launch) begin
        request <= 1'b1;
      end

      if (access & !alive_sync) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      if (request & ack_sync) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_rdata;
      end else if (request & !alive_sync) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end
    end
  end

endmodule
