# The flop in front of scan_out[0] is renamed as a synchronizer's first stage, which the trace
# must refuse as a chain end.
set port [[ord::get_db_block] findBTerm {scan_out[0]}]
set net [$port getNet]
for {set depth 0} {$depth < 8} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  if {[string match SDF* [[$driver getMaster] getName]]} {
    puts "scan_sync_end: [$driver getName] renamed"
    $driver rename [$driver getName]_stage_first
    break
  }
  set net [[$driver findITerm A] getNet]
}
