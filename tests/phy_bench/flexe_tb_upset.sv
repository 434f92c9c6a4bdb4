module flexe_tb_upset (
  input  logic       clk,
  output logic [2:0] select_flip,
  output logic       read_extra,
  input  logic       read_avail,
  input  logic       read_fault
);

  import flexe_tb_pkg::*;
  import ram_upset_pkg::*;

  localparam int READ_DELAY = 8;             // cycles after the first reset has acted
  localparam int FAULT_WINDOW = 8;
  localparam int UPSET_DELAY = 2500;         // cycles into aligned traffic
  localparam int UPSET_WINDOW = 1000;        // cycles for the words to be written
  localparam int DRAIN_CYCLES = 400;

  // The choice is read before any process starts, so the flip holds from time 0.
  function automatic int copy_choice();
    int copy;
    if (!$value$plusargs("select_copy=%d", copy)) copy = -1;
    return copy;
  endfunction

  function automatic int upset_choice();
    int words;
    if (!$value$plusargs("slice_upset=%d", words)) words = 0;
    return words;
  endfunction

  int select_copy = copy_choice();
  int slice_upsets = upset_choice();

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

  // STORED DESKEW WORDS
  // +slice_upset=N: in aligned traffic, one bit of N stored deskew words of
  // u_phy0 is inverted in slice 2, inside block 1 (ram_upset.sv). Blocks 1
  // and 2 of each word touch that slice, so both must reach the client bus
  // as error blocks, each in place of its client's next block. Every slot of
  // c16mix has a client, so that makes exactly two error blocks a word.
  bit upsets_checked;

  initial begin
    int errors_before;
    upsets_checked = 0;
    if (slice_upsets > 0) begin
      wait (latency_on);
      repeat (UPSET_DELAY) @(posedge clk);
      if (upset_sites != 1) begin
        fail($sformatf("%0d bound instances found u_phy0's slice 2 macro, 1 expected", upset_sites));
      end else begin
        errors_before = int'(rx_error_blocks);
        upsets_wanted = slice_upsets;
        repeat (UPSET_WINDOW) begin
          if (upsets_done == slice_upsets) break;
          @(posedge clk);
        end
        repeat (DRAIN_CYCLES) @(posedge clk);
        if (upsets_done != slice_upsets)
          fail($sformatf("%0d of %0d deskew words upset", upsets_done, slice_upsets));
        else if (int'(rx_error_blocks) - errors_before != 2 * slice_upsets)
          fail($sformatf("%0d upset deskew words give %0d error blocks on cl_rx, %0d expected", slice_upsets,
                         int'(rx_error_blocks) - errors_before, 2 * slice_upsets));
        else
          note($sformatf("%0d upset deskew words give %0d error blocks on cl_rx", slice_upsets, 2 * slice_upsets));
      end
      upsets_checked = 1;
    end
  end

  final begin
    if (slice_upsets > 0 && !upsets_checked) $error("the run ended before the upset deskew words were checked");
  end

endmodule
