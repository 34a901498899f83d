# A copy of the partition netlist with two faults. The scan inputs of flop 100 of chain 0
# and flop 300 of chain 2 are swapped, and the scan input of flop 500 of chain 1 is left
# open.
source flow/common/kit.tcl
source flow/plane/settings.tcl
suppress_message ORD 2011

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
read_verilog $::env(BAD_NETLIST_IN)
link_design $design
set block [ord::get_db_block]

set flops {}
set file [open $::env(BAD_CHAIN_LIST)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "flop"} {
    dict set flops {*}[lrange $fields 1 3]
  }
}
close $file

proc scan_input {chain position} {
  set inst [[ord::get_db_block] findInst [dict get $::flops $chain $position]]
  return [$inst findITerm SCD]
}

# swap
set first [scan_input 0 100]
set second [scan_input 2 300]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# open input
[scan_input 1 500] disconnect

write_verilog $::env(BAD_NETLIST_OUT)
