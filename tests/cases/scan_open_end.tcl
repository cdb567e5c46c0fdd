# The buffer in front of scan_out[2] loses its input, so chain 2 ends in the core.
set port [[ord::get_db_block] findBTerm {scan_out[2]}]
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set input [[$iterm getInst] findITerm A]
    puts "scan_open_end: [[$iterm getInst] getName] disconnected from [[$input getNet] getName]"
    $input disconnect
  }
}
