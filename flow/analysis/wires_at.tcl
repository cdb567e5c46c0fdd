# List the routed wire and via shapes of every net that lie within a box (um) of one database.
# WIRES_DB: database; WIRES_BOX: "x1 y1 x2 y2" in um.
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WIRES_BOX) x1 y1 x2 y2
foreach v {x1 y1 x2 y2} { set $v [expr {round([set $v] * $dbu)}] }
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set what [expr {$via eq "NULL" ? "via [[$shape getVia] getName]" : "via [$via getName]"}]
      } else {
        set what "wire [[$shape getTechLayer] getName]"
      }
      puts [format "%s %s %d %d %d %d" [$net getName] $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
