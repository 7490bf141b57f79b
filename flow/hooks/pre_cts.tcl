# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they talk to. Their clock pins are taken off
# here and put back on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    utl::error FLW 940 "[$inst getName] has no clock"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 941 "[dict size $::sram_clock_nets] SRAM clock pins taken off the tree"

# A held flop stops the tree builder, so the spare flops are let go until
# the tree is built and become sinks of the free-running clock.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
