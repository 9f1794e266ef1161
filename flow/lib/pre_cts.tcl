# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 with 19, so the builder would otherwise buffer it far too deeply
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, clocked well
# away from their flops. Take their clock pins off the clock net here; the
# POST_CTS hook hangs them on a tap of the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "memory [$inst getName] has no clock"
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins held back from the tree builder"
