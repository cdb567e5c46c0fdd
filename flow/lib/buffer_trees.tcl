# BUFFER CHAINS ON FAILING PATHS
# Synthesis drives some wide fan-outs through chains of small buffers, each driving a share of the
# loads and the next buffer (run M: each bit of the tag that the replay tags compare went through
# five BUFx2 in a row, 409 ps). Repair works one net at a time and keeps such a chain. The buffer
# trees of three levels or more that the failing paths pass through are taken out whole, so that
# repair buffers those nets again from their driver. Trees of more than max_buffers buffers serve
# nets of thousands of loads (the core reset: 207 buffers); taken out, repair built them again as
# a chain of twelve BUFx16f, 102.7 ps short (runs/clock_tree.rst), so they are kept.
proc buffer_tree_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc buffer_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc buffer_tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Buffers below a net, through buffers only; returns {depth buffers}.
proc buffer_tree_below {net} {
  set depth 0
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![buffer_tree_is_buffer $inst] || [$inst isDoNotTouch]} continue
    set out [buffer_tree_output $inst]
    if {$out eq "NULL" || [$out getSigType] ne "SIGNAL"} continue
    lassign [buffer_tree_below $out] below_depth below_found
    lappend found $inst {*}$below_found
    set depth [expr {max($depth, $below_depth + 1)}]
  }
  return [list $depth $found]
}

# The net above a buffer's tree: up through buffers to the first net driven by another cell.
proc buffer_tree_root {inst} {
  set net [buffer_tree_input $inst]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![buffer_tree_is_buffer $driver]} { return $net }
    set net [buffer_tree_input $driver]
  }
  return NULL
}

# Take out the buffer trees of at least min_depth levels and at most max_buffers buffers on the
# ten worst paths of each endpoint, up to path_count paths, with slack below limit_ps (in the
# SDC's unit, ps).
proc remove_failing_buffer_chains {limit_ps min_depth max_buffers {path_count 2000}} {
  set roots [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 10 -slack_max $limit_ps] {
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      set inst [$db_pin getInst]
      if {$inst eq "NULL" || ![buffer_tree_is_buffer $inst]} continue
      set root [buffer_tree_root $inst]
      if {$root ne "NULL"} { dict set roots [$root getName] $root }
    }
  }
  set removed {}
  set trees 0
  dict for {name root} $roots {
    lassign [buffer_tree_below $root] depth found
    if {$depth < $min_depth} continue
    if {[llength $found] > $max_buffers} {
      puts "buffer chains: $name kept, $depth levels, [llength $found] buffers"
      continue
    }
    puts "buffer chains: $name, $depth levels, [llength $found] buffers"
    incr trees
    lappend removed {*}$found
  }
  set removed [lsort -unique $removed]
  puts "buffer chains: [dict size $roots] nets above buffers on paths below $limit_ps ps, $trees trees of $min_depth levels or more, [llength $removed] buffers taken out"
  if {[llength $removed] > 0} {
    # Each instance a word of its own: with one unmatched word remove_buffers takes out every buffer.
    set names [lmap inst $removed { $inst getName }]
    set cells [get_cells $names]
    if {[llength $cells] != [llength $removed]} {
      error "buffer chains: [llength $cells] of [llength $removed] buffers found by name"
    }
    remove_buffers {*}$cells
  }
  return [llength $removed]
}
