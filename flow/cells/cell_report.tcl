set input $::env(CELL_REPORT_INPUT)
set slvt_limit 35.0

# CELL LIST
set handle [open $::env(CELL_LIST)]
set listed [dict create]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 3} {
    dict set listed [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if {[dict size $listed] == 0} {
  puts "cell_report: the cell list $::env(CELL_LIST) is empty"
  exit 2
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  suppress_message ORD 2011
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L R SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [glob $lef_dir/fakeram_*.lef] {
    read_lef $lef
  }

  # The top is the one module that no other module instantiates.
  set handle [open $input]
  set text [read $handle]
  close $handle
  set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(#;]} $text]
  set names {}
  foreach {match name} $modules { lappend names $name }
  set top ""
  foreach name $names {
    if {![regexp -line "^\\s*$name\\s+\\S+\\s*\\(" $text]} { set top $name }
  }
  if {$top eq ""} {
    puts "cell_report: no top module found in $input"
    exit 2
  }
  read_verilog $input
  link_design $top
}

# COUNT
set block [ord::get_db_block]
set logic 0
set physical 0
set macros 0
set slvt 0
set unlisted [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![dict exists $listed $name]} {
    dict incr unlisted $name
    incr logic
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  incr logic
  if {[dict get $listed $name] eq "SLVT"} { incr slvt }
}

set unlisted_count 0
dict for {name count} $unlisted { incr unlisted_count $count }
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]

# REPORT
puts [format "cell_report: %s" $input]
puts [format "  logic instances      %7d" $logic]
puts [format "  fill, tap and decap  %7d" $physical]
puts [format "  macros               %7d" $macros]
puts [format "  not on the list      %7d (limit 0)" $unlisted_count]
puts [format "  SLVT                 %7d = %.1f%% of logic instances (limit %.0f%%)" $slvt $share $slvt_limit]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $unlisted] {
  puts [format "    unlisted %-32s %d" $name $count]
}

set failed 0
if {$logic == 0} {
  puts "cell_report: FAIL, the design has no cells"
  set failed 1
}
if {$unlisted_count > 0} {
  puts "cell_report: FAIL, $unlisted_count instances are not on the cell list"
  set failed 1
}
if {$share > $slvt_limit} {
  puts [format "cell_report: FAIL, SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
  set failed 1
}
if {$failed} { exit 1 }
puts "cell_report: PASS"
exit 0
