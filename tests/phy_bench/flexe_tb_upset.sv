module flexe_tb_upset (
  input  logic       clk,
  output logic [2:0] select_flip,
  output logic       read_extra,
  input  logic       read_avail,
  input  logic       read_fault
);

  import flexe_tb_pkg::*;

  localparam int READ_DELAY = 8;             // cycles after the first reset has acted
  localparam int FAULT_WINDOW = 8;

  // The choice is read before any process starts, so the flip holds from time 0.
  function automatic int copy_choice();
    int copy;
    if (!$value$plusargs("select_copy=%d", copy)) copy = -1;
    return copy;
  endfunction

  int select_copy = copy_choice();

  // HELD COPY
  // +select_copy=K: copy K of u_phy0's pg_rx_sel is inverted from reset until
  // the bring-up switch has loaded and adopted page B, so it reads page B
  // while the load of the page B copies runs. Both voters must still give
  // page A then, or the partition refuses the load.
  initial begin
    select_flip = '0;
    if (select_copy >= 0) begin
      if (select_copy > 2) begin
        fail($sformatf("select_copy=%0d, a copy from 0 to 2 expected", select_copy));
      end else begin
        select_flip[select_copy] = 1'b1;
        note($sformatf("u_phy0 pg_rx_sel copy %0d inverted", select_copy));
        wait (latency_on);
        @(posedge clk);
        #0.1;
        select_flip = '0;
        note($sformatf("u_phy0 pg_rx_sel copy %0d released", select_copy));
      end
    end
  end

  // READ WITH NOTHING TO CLAIM
  // Before the group has aligned, one grp_rx_rd reaches u_phy0 while its
  // grp_rx_avail is low. The read must be ignored and grp_rx_fault must pulse
  // for exactly one cycle. u_phy0 is not a member yet, so the top ignores the
  // fault and traffic is not disturbed.
  initial begin
    int pulses;
    read_extra = 1'b0;
    wait (outputs_checked);
    repeat (READ_DELAY) @(posedge clk);
    #0.1;
    if (read_avail) fail("u_phy0 grp_rx_avail is high before the group has aligned");
    read_extra = 1'b1;
    @(posedge clk);
    #0.1;
    read_extra = 1'b0;
    pulses = 0;
    repeat (FAULT_WINDOW) begin
      if (read_fault) pulses++;
      @(posedge clk);
      #0.1;
    end
    if (pulses != 1)
      fail($sformatf("u_phy0 grp_rx_rd with grp_rx_avail low gives %0d cycles of grp_rx_fault, 1 expected", pulses));
    else
      note("u_phy0 grp_rx_rd with grp_rx_avail low pulses grp_rx_fault once");
  end

endmodule
