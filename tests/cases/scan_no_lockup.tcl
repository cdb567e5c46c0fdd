# The lockup latch between the AHB and core flops is bypassed, so the core flop after it takes
# its scan input straight from the AHB clock domain.
set block [ord::get_db_block]
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "scan_no_lockup: [$latch getName] bypassed"
  odb::dbInst_destroy $latch
  break
}
