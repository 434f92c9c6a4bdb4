// Bit upsets in stored deskew words of u_phy0, bound into every 128 x 64 macro.
package ram_upset_pkg;

  int unsigned upset_sites;                  // bound instances in the target macro
  int unsigned upsets_wanted;
  int unsigned upsets_done;

endpackage

module ram_upset (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [6:0] addr_in
);

  import flexe_tb_pkg::*;
  import ram_upset_pkg::*;

  localparam int SLICE_BIT = 8;              // word bit 120, in block 1
  localparam int WRITE_SPACING = 8;

  function automatic bit holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // TARGET
  // The path is matched by its parts. In the mutation check's flattened
  // partition the macro is one instance with an escaped name, which %m
  // prints as the same dotted path.
  string path;
  bit site;
  int unsigned writes;

  initial begin
    path = $sformatf("%m");
    site = holds(path, "u_phy0.") && holds(path, "g_slice[2].");
    writes = 0;
    if (site) upset_sites++;
  end

  // UPSET
  // The address is taken at the write edge and the bit is inverted 1 ps
  // later, after the macro's nonblocking write has stored the word.
  always @(posedge clk) begin
    if (site && upsets_wanted > 0 && ce_in && we_in) begin
      if (writes % WRITE_SPACING == 0) begin
        logic [6:0] address;
        address = addr_in;
        #1ps;
        fakeram7_128x64.mem[address][SLICE_BIT] = ~fakeram7_128x64.mem[address][SLICE_BIT];
        rx_error_blocks_allowed += 2;
        upsets_wanted--;
        upsets_done++;
        note($sformatf("u_phy0 deskew word %0d, slice 2 bit %0d inverted", address, SLICE_BIT));
      end
      writes++;
    end
  end

endmodule

bind fakeram7_128x64 ram_upset u_upset (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
