# The placed top with its lockup latches bypassed: each latch's load is moved to the net
# that feeds it and the latch is removed, so that the chain passes from clk to aclk flops directly.
source flow/common/kit.tcl

set db [odb::dbDatabase_create]
odb::read_lef $db $tech_lef
odb::read_lef $db $cell_lef
foreach lef $::env(CHECK_LEFS) {
  odb::read_lef $db $lef
}
set block [[odb::read_def [$db getTech] $::env(BAD_INPUT)] getBlock]

set bypassed 0
set latches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lockup_master} {
    lappend latches $inst
  }
}
foreach inst $latches {
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  odb::dbInst_destroy $inst
  incr bypassed
}
if {$bypassed == 0} {
  error "no lockup latch in $::env(BAD_INPUT)"
}
puts "bypassed $bypassed lockup latches"
odb::write_def $block $::env(BAD_OUTPUT)
