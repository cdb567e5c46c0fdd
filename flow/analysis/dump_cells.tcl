# Writes one line per instance of a database: name, master, box (DBU), pin count, master type.
# openroad -exit -no_init flow/analysis/dump_cells.tcl  with CELLS_DB and CELLS_TSV set
read_db $::env(CELLS_DB)
set out [open $::env(CELLS_TSV) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [llength [$master getMTerms]] [$master getType]] "\t"]
}
close $out
