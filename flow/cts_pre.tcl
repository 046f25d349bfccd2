# Chehalis-GZC clock tree preparation

# Take the SRAM clock pins off the clock net
# The tree builder would balance the SRAMs with the registers. They are
# tapped higher up the tree once it is built, so that each SRAM is clocked
# ahead of the registers that feed it (see flow/cts_post.tcl).
set ::sram_clock_net ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$::sram_clock_net eq ""} {
    set ::sram_clock_net [$net getName]
  } elseif {[$net getName] ne $::sram_clock_net} {
    utl::error FLW 920 "[$inst getName] is clocked from [$net getName], not $::sram_clock_net."
  }
  $pin disconnect
  puts "Took [$inst getName]/A_CLK off [$net getName]"
}
