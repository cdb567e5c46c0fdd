# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 meet M7 straps through via stacks, and M8 and M9 carry the current to the
# block pins on M9. M3 to M6 stay free for signals apart from the stacks.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.0
# Straps at the west ends of the rows east of the SRAMs. The rows there start just past a macro's
# halo, and the first strap pair of the pattern above lies up to 9.5 um further east (east of
# u_replay's buffers, of the key stores and of the window stores), so those rails are fed from one
# side only over that length. On the clean build of 59bacd5 the clock stage legalised three BUFx12
# onto such a west end, 9.1 um from its VDD strap, and sign-off read 2.72% of VDD drop there
# against 2.5%. Each group of rows whose west end lies more than 5.4 um from the pattern's next
# VDD strap gets one more pair, VDD first, 0.5 um from that end, over the whole core height.
set core [[ord::get_db_block] getCoreArea]
set pdn_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pattern_vdd [expr {[$core xMin] + round((2.0 + 0.96) * $pdn_dbu)}]
set pattern_pitch [expr {round(10.8 * $pdn_dbu)}]
set west_ends {}
foreach row [[ord::get_db_block] getRows] {
  set x0 [[$row getBBox] xMin]
  if {$x0 <= [$core xMin]} continue
  set gap [expr {($pattern_vdd - $x0) % $pattern_pitch}]
  if {$gap > round(5.4 * $pdn_dbu) && [lsearch -exact $west_ends $x0] < 0} { lappend west_ends $x0 }
}
foreach x0 [lsort -integer $west_ends] {
  set offset [expr {($x0 - [$core xMin]) / double($pdn_dbu) + 0.5}]
  puts [format "pdn: strap pair at the west end x = %.3f um of rows east of a macro" [expr {$x0 / double($pdn_dbu)}]]
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.672 -pitch 10.8 -offset $offset \
    -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.0

# The M1 and M2 rails meet through a V1 cut every 0.54 um (two sites' worth of rail between
# cuts carries a few microamperes). At pdngen's default, a cut on every 0.036 um track, the rails
# held 3.7 million cuts, which every worker of the detailed router loads: on run M's global route
# the router's first pass over a third of the die took 8 min 31 s at this pitch against
# 10 min 31 s, and 18.1 GB against 27.7 GB, with the same markers (runs/route_time.rst).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the deck's spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs have their rails on M4 across their full width, and the M7 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M7}

pdngen
