// APB3 slave that carries each transfer to core_clk over a four-phase handshake.

module qtr_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  logic        request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_err;

  // APB HALF

  logic acknowledge_seen;
  logic core_up_seen;

  // After an APB reset the acknowledge counts as high and the core as in reset until the synchronizers show otherwise.
  qtr_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  qtr_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_up_seen)
  );

  logic idle;
  logic start;

  assign idle = ~request & ~pready;
  assign start = idle & psel & ~acknowledge_seen;

  // Request, completion and error
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (pready) begin
      if (psel && penable) begin
        pready <= 1'b0;
        pslverr <= 1'b0;
      end
    end else if (request) begin
      if (!core_up_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_err;
        prdata <= response_rdata;
      end
    end else if (start) begin
      if (core_up_seen) begin
        request <= 1'b1;
      end else begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end
    end
  end

  // These words are left out of the APB reset on purpose. The core half can be sampling them when
  // apb_presetn falls, and clearing them then could turn a transfer in flight into one to another address.
  always_ff @(posedge apb_pclk) begin
    if (start && core_up_seen) begin
      held_write <= pwrite;
      held_addr <= paddr;
      held_wdata <= pwdata;
    end
  end

  // CORE HALF

  logic request_seen;
  logic apb_up_seen;

  // After a core reset the request counts as high, so a request from before the reset is never served.
  qtr_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  qtr_sync #(.RESET_VALUE(1'b0)) u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_up_seen)
  );

  logic busy;     // waiting for core_done
  logic holding;  // waiting for the request to fall
  logic dropped;  // the request fell or the APB half was reset while busy
  logic accept;
  logic abandon;

  assign accept = ~busy & ~holding & request_seen & apb_up_seen;
  assign abandon = dropped | ~request_seen | ~apb_up_seen;

  // Handshake state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      holding <= 1'b1;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_req <= accept;
      if (accept) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (busy) begin
        if (core_done) begin
          busy <= 1'b0;
          holding <= ~abandon;
          acknowledge <= ~abandon;
        end else if (abandon) begin
          dropped <= 1'b1;
        end
      end else if (holding && !request_seen) begin
        holding <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  // Transfer words
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else if (accept) begin
      core_write <= held_write;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // The response is left out of the core reset. The APB half may take it in the cycle that the reset
  // arrives, and it must then see the finished transfer's data rather than a word being cleared.
  always_ff @(posedge core_clk) begin
    if (busy && core_done && !abandon) begin
      response_rdata <= core_rdata;
      response_err <= core_err;
    end
  end

endmodule
