source flow/lse_slice/setup.tcl
source flow/lib/kit.tcl

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]
set failures 0

proc result {name passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
  if {!$passed} { incr failures }
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
}

set_thread_count 8
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  source $::env(CHECK_MUTATE)
}
read_kit_libs SS
set_kit_rc

# CONSTRAINTS MATCH THE DESIGN
# With the scan enable held at 1, OpenSTA passes no clock edge through an ICG, so every register
# behind a clock gate would read as unconstrained in shift mode. The check then reads the SDC with
# the enable left free and given a 20% budget, and sign-off holds it by case analysis.
set free_enable [expr {[info exists ::env(CHECK_FREE_ENABLE)] && $::env(CHECK_FREE_ENABLE)}]
if {$free_enable} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text]} {
    error "ci_checks: $sdc holds no case analysis on scan_en"
  }
  append text "set_input_delay {*}\$core_edge -max 2000 \[get_ports scan_en\]\n"
  append text "set_input_delay {*}\$core_edge -min 0 \[get_ports scan_en\]\n"
  file mkdir $build_dir/checks
  set sdc_free $build_dir/checks/[file rootname [file tail $sdc]].free_enable.sdc
  set handle [open $sdc_free w]
  puts $handle $text
  close $handle
}

sta::redirect_string_begin
set read_error [catch {read_sdc [expr {$free_enable ? $sdc_free : $sdc}]} message]
set messages [sta::redirect_string_end]
if {$read_error} { append messages "\nERROR $message" }
set lines [warnings_in $messages]
result "sdc_objects [file tail $sdc]" [expr {[llength $lines] == 0}] \
  [expr {[llength $lines] ? [join [lrange $lines 0 4] "; "] : "every name in the SDC matches"}]

# EVERY ENDPOINT CONSTRAINED
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
result "constrained [file tail $sdc]" [expr {$messages eq ""}] \
  [expr {$messages eq "" ? "check_setup is clean" : [join [lrange [split $messages "\n"] 0 6] "; "]}]

# SUPPLY CONNECTIONS
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result "supply pins" [expr {[llength $open_pins] == 0}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] open: [lrange $open_pins 0 4]" : "every supply pin is on VDD or VSS"}]

foreach net {VDD VSS} {
  sta::redirect_string_begin
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  set messages [sta::redirect_string_end]
  if {$grid_error} { append messages "\nERROR $message" }
  set lines [warnings_in $messages]
  result "supply $net" [expr {!$grid_error && [llength $lines] == 0}] \
    [expr {[llength $lines] ? [join [lrange $lines 0 4] "; "] : "every supply pin reaches the grid"}]
}

puts "ci_checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
