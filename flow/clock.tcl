# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the net here and
# hung on the nearest leaf of the register tree after the tree is built. The
# registers that share each pin's net are kept, so that the leaf is taken
# from that clock's tree and no other.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
    lappend registers [[$iterm getInst] getName]
  }
  if {![llength $registers]} {
    error "clock: no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend ::sram_clock_pins [list $pin [$net getName] $registers]
  $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
