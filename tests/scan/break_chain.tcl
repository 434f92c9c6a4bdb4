read_db $::env(DB)
set block [ord::get_db_block]

# CHAIN ORDER
set order {}
set chains [open $::env(CHAINS)]
foreach line [split [read $chains] "\n"] {
  if {[lindex $line 0] eq $::env(CHAIN)} {
    set order [lrange $line 4 end]
  }
}
close $chains
if {[llength $order] < 120} {
  error "break: chain $::env(CHAIN) not found or shorter than 120 flops"
}

# SWAP TWO SCAN INPUTS
# Flops 100 and 110 (counted from 0) trade scan inputs. The chain then skips ten flops, which close into
# a loop of their own, so it comes out ten flops short.
set first [[$block findInst [lindex $order 100]] findITerm SI]
set second [[$block findInst [lindex $order 110]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "break: $::env(CHAIN) flops [lindex $order 100] and [lindex $order 110] swap scan inputs"

write_verilog $::env(NETLIST)
