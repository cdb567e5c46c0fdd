# INPUT DATABASE
# The newest placed database is the one that matches the current netlist, since an earlier
# stage that was run again leaves the later ones stale.
set stage_dir build/lse_slice
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
  set db_path $::env(SCAN_DB)
} else {
  set db_path ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    set candidate $stage_dir/$stage.odb
    if {[file exists $candidate] && ($db_path eq "" || [file mtime $candidate] > [file mtime $db_path])} {
      set db_path $candidate
    }
  }
  if {$db_path eq ""} {
    puts "FAIL database: no placed database in $stage_dir"
    exit 1
  }
}
set out_dir [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "build/checks/scan"}]
file mkdir $out_dir

puts "scan_netlist: reading $db_path"
read_db $db_path
set block [ord::get_db_block]

if {[info exists ::env(SCAN_MUTATE)] && $::env(SCAN_MUTATE) ne ""} {
  puts "scan_netlist: editing the database with $::env(SCAN_MUTATE)"
  source $::env(SCAN_MUTATE)
}

set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# NETLIST
# Written before the trace, so that a broken chain can still be simulated.
set physical_only {}
set used_masters [dict create]
foreach inst [$block getInsts] { dict set used_masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $used_masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins == 0} { lappend physical_only $name }
}
write_verilog -remove_cells $physical_only $out_dir/lse_slice.v
puts "scan_netlist: wrote $out_dir/lse_slice.v without [join $physical_only {, }]"

# Every input but the clocks, resets and scan ports is held low in shift.
set held {clk_core clk_ahb rst_core_n rst_ahb_n scan_en scan_in}
set tied {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set port [regsub {\[\d+\]$} [$bterm getName] {}]
  if {$port ni $held} { lappend tied $port }
}
set tie [open $out_dir/tie_inputs.svh w]
foreach port [lsort -unique $tied] {
  puts $tie "  .$port\('0\),"
}
close $tie

# CELL CLASSES
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The clock port that reaches a net through buffers, inverters and clock gates.
proc clock_port {net} {
  global clock_of_net
  set start $net
  if {[info exists clock_of_net($start)]} { return $clock_of_net($start) }
  set port "none"
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne "none"} break
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  set clock_of_net($start) $port
  return $port
}

proc element_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return none }
  return [clock_port [$iterm getNet]]
}

# Chain elements driven from a net, through any tree of buffers and inverters: scan inputs of
# flops, data inputs of latches, and scan_out ports. Each comes with the inversions on its path.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_latch $inst] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {([is_buffer $inst] || [is_inverter $inst]) && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

proc element_name {entry} {
  lassign $entry kind object
  return [expr {$kind eq "port" ? $object : [$object getName]}]
}

# CHAIN TRACE
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend flops $inst }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
result chain_ports [expr {$chain_count > 0}] "$chain_count scan_in ports"

set visits [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set elements {}
  set flop_count 0
  set reached ""
  set fault ""
  set previous_clock ""
  set latch_clock ""
  set crossings {}

  while {$fault eq "" && $reached eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    set after [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
    if {[llength $loads] == 0} {
      set fault "stops after $after"
      break
    }
    if {[llength $loads] > 1} {
      set fault "branches after $after to [join [lmap load $loads {element_name $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions

    if {$kind eq "port"} {
      set reached $object
      break
    }

    set name [$object getName]
    if {[dict exists $visits $name]} {
      set fault "reaches $name again, already on chain [dict get $visits $name]"
      break
    }
    dict set visits $name $chain
    set clock [element_clock $object]
    set master [[$object getMaster] getName]

    if {$kind eq "latch"} {
      lappend elements [list latch $name $master $clock $inversions]
      set latch_clock $clock
      set net [[$object findITerm Q] getNet]
      continue
    }

    # A change of clock along the chain needs a lockup latch on the launching clock.
    if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock ne $previous_clock} {
      lappend crossings "passes from $previous_clock to $clock at $name without a lockup latch"
    }
    set previous_clock $clock
    set latch_clock ""
    incr flop_count
    incr inversions
    lappend elements [list flop $name $master $clock $inversions]
    set net [[$object findITerm QN] getNet]
  }

  set expected "scan_out\[$chain\]"
  if {$fault eq "" && $reached ne $expected} {
    set fault "ends on $reached instead of $expected"
  }
  if {$fault eq "" && $flop_count > 0 && [string match *stage_first* [lindex $elements end 1]]} {
    set fault "ends on the synchronizer stage [lindex $elements end 1]"
  }
  set problems $crossings
  if {$fault ne ""} { set problems [linsert $problems 0 $fault] }
  result chain_$chain [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {, }] : "$flop_count flops, $inversions inversions"}]

  set chain_elements($chain) $elements
  set chain_length($chain) $flop_count
  set chain_inversions($chain) $inversions
  set chain_end($chain) [expr {$reached eq "" ? "none" : $reached}]
}

# COVERAGE
set unchained {}
foreach inst $flops {
  if {![dict exists $visits [$inst getName]]} { lappend unchained [$inst getName] }
}
set detail "[expr {[llength $flops] - [llength $unchained]}] of [llength $flops] flops on a chain"
if {[llength $unchained]} { append detail ", missing [lrange $unchained 0 4]" }
result coverage [expr {[llength $unchained] == 0}] $detail

# BALANCE
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend lengths $chain_length($chain) }
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result balance [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"
}

# CHAIN TABLE
set table [open $out_dir/chains.txt w]
set summary [open $out_dir/chain_summary.txt w]
puts $table "database $db_path\n"
puts $table [format "%-6s %-12s %-13s %7s %11s" chain scan_in scan_out length inversions]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $table [format "%-6d %-12s %-13s %7d %11d" $chain "scan_in\[$chain\]" $chain_end($chain) \
    $chain_length($chain) $chain_inversions($chain)]
  puts $summary "$chain $chain_length($chain) $chain_inversions($chain)"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $table "\nchain $chain"
  puts $table [format "  %-5s %-6s %-26s %-10s %11s  %s" position kind master clock inversions instance]
  set position 0
  foreach element $chain_elements($chain) {
    lassign $element kind name master clock inversions
    puts $table [format "  %-5d %-6s %-26s %-10s %11d  %s" [incr position] $kind $master $clock $inversions $name]
  }
  puts $table "  end $chain_end($chain)"
}
close $table
close $summary
set record [open $out_dir/database.txt w]
puts $record $db_path
close $record
puts "scan_netlist: chain table in $out_dir/chains.txt"

if {$failures} {
  puts "scan_netlist: $failures checks failed"
  exit 1
}
puts "scan_netlist: every chain traced"
