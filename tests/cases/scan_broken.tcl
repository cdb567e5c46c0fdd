# A flop takes its scan input from two places up the chain, so the flop between them drops
# out and that chain is one flop shorter.
proc flop_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set previous [flop_driver [$si getNet]]
  if {$previous eq "NULL"} continue
  set before [flop_driver [[$previous findITerm SI] getNet]]
  if {$before eq "NULL"} continue
  $si disconnect
  $si connect [[$before findITerm QN] getNet]
  puts "scan_broken: [$inst getName] now shifts from [$before getName], past [$previous getName]"
  break
}
