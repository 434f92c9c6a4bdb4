module flexe_tb_apb (
  output logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import flexe_tb_pkg::*;

  localparam realtime HALF = 2.0;
  localparam int WAIT_LIMIT = 64;

  bit align_pending;
  realtime align_time;

  // CLOCK
  // The low phase may be stretched so that a rising edge falls at a chosen time;
  // a stretched cycle is only ever longer than 4 ns.

  initial begin
    pclk = 0;
    align_pending = 0;
    align_time = 0;
    forever begin
      if (align_pending && align_time - $realtime > HALF) begin
        #(align_time - $realtime);
        align_pending = 0;
      end else begin
        #(HALF);
      end
      pclk = 1;
      #(HALF);
      pclk = 0;
    end
  end

  // For the next test of a run: pclk stays low from its next falling edge
  // and rises at the given time.
  function automatic void restart(realtime first_edge);
    align_time = first_edge;
    align_pending = 1;
  endfunction

  // TRANSFERS
  // One process runs the transfers that the test program posts. Signals change
  // 0.1 ns after a rising edge; a transfer posted with apb_now starts its setup
  // phase at once, for an access in the first cycle after a reset.

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    forever begin
      int waited;
      wait (apb_pending);
      apb_rdata = '0;
      apb_error = 0;
      apb_done = 0;
      if (apb_aligned) begin
        align_time = apb_at;
        align_pending = 1;
        #(apb_at - 1.0 - $realtime);
      end else if (!apb_now) begin
        @(posedge pclk);
        #0.1;
      end
      psel = 1;
      penable = 0;
      pwrite = apb_write_request;
      paddr = apb_address;
      pwdata = apb_wdata;
      @(posedge pclk);
      #0.1;
      penable = 1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_abort) break;
        if (pready) begin
          apb_done = 1;
          apb_rdata = prdata;
          apb_error = pslverr;
          break;
        end
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("APB %s of %h gets no pready in %0d cycles", apb_write_request ? "write" : "read",
                         apb_address, WAIT_LIMIT));
          break;
        end
      end
      apb_last_wait = waited;
      apb_transfers++;
      #0.1;
      psel = 0;
      penable = 0;
      apb_pending = 0;
    end
  end

  // A master reset drops the bus at once.
  always @(posedge apb_abort) begin
    psel = 0;
    penable = 0;
  end

endmodule
