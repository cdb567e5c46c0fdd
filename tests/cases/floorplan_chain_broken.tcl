# A flop in the middle of a chain loses its scan input, which breaks that chain in two.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set driver $iterm }
  }
  if {$driver ne ""} {
    $si disconnect
    break
  }
}
