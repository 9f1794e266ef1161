# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage, by
# odb, because scan_replace crashes on this platform. The masters differ in
# their pins, so each flop is made again under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

# Until the chains are stitched, SE hangs on scan_en and SI on the flop's own
# D, so that the flop keeps its function whatever scan_en does and no scan pin
# is left open as an unconstrained endpoint
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFH${drive} for $name ($master_name)"
  }

  # Record the connections, then replace the flop
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
  incr swapped
}

# Count the flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    puts "Scan swap: [$inst getName] ($master_name) has no scan twin"
    incr plain
  }
}
puts "Scan swap: $swapped flops swapped to SDFH, $plain left without scan"
