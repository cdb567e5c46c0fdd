proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# The macros have a typical view only; it serves both corners.
# Every layout stage reads the sequential libraries from the copies that make cells writes, with
# the condition taken off the clock gates' CLK -> GCLK fall arc: under the kit's condition OpenSTA
# sees no path into the flops behind a gate in shift mode (flow/cells/icg_liberty.py).
proc layout_corner_libs {corner} {
  global cell_dir
  set libs {}
  foreach lib [corner_libs $corner] {
    if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
      set lib $cell_dir/icg_liberty/[file tail $lib]
      if {![file exists $lib]} { error "kit: $lib is missing, run make cells" }
    }
    lappend libs $lib
  }
  return $libs
}

proc read_kit_libs {corners} {
  global macro_libs
  # The kit's Liberty has timing groups on output ports, which OpenSTA reports by the thousand.
  suppress_message STA 1212
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [layout_corner_libs $corner] $macro_libs] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc dont_use_list {} {
  global cell_dir synthesis_dont_use
  set cells [read_list $cell_dir/dont_use.txt]
  set_dont_use [get_lib_cells -quiet [concat $cells $synthesis_dont_use]]
}

# Open a stage's database with the kit, the cell list, wire parasitics and a mode's SDC. With the
# SDC deferred, the caller reads it once the parasitics are in, since the port budgets take their
# reference register from the clock arrivals at the time the SDC is read.
# PLACEMENT PADDING
# Cells abutting each other left the detailed router too little room for pin access on M2 (end-of-line
# keep-out markers first): every cell keeps one site free on each side, in global and detailed placement.
set place_padding_sites 1

proc open_stage {db corners {sdc ""}} {
  global sdc_func place_padding_sites
  set_thread_count 8
  read_db $db
  # The padding is no part of the database: each stage that legalises sets it again.
  set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
  read_kit_libs $corners
  dont_use_list
  set_kit_rc
  if {$sdc ne "deferred"} { read_sdc [expr {$sdc eq "" ? $sdc_func : $sdc}] }
}

# ONE NON-DEFAULT RULE FOR THE CLOCK TREE
# Every net on a non-default rule moves to the first rule of the block. The rules must be alike:
# the same width and spacing on every routing layer and the same hard-spacing flag; the stage stops
# where two differ. Returns the number of nets moved.
proc ndr_signature {rule} {
  set signature [list hard [$rule getHardSpacing]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      lappend signature [$layer getName] none
    } else {
      lappend signature [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]
    }
  }
  return $signature
}

proc merge_clock_ndrs {} {
  set block [ord::get_db_block]
  set rules [$block getNonDefaultRules]
  if {[llength $rules] == 0} {
    puts "clock: no non-default rule to merge"
    return 0
  }
  set first [lindex $rules 0]
  set signature [ndr_signature $first]
  foreach rule $rules {
    if {[ndr_signature $rule] ne $signature} {
      error "clock: non-default rules [$first getName] and [$rule getName] differ: $signature against [ndr_signature $rule]"
    }
  }
  set moved 0
  set kept 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$rule getName] eq [$first getName]} {
      incr kept
    } else {
      $net setNonDefaultRule $first
      incr moved
    }
  }
  puts "clock: [llength $rules] alike non-default rules; [expr {$moved + $kept}] nets now on [$first getName] ($moved moved)"
  return $moved
}

# CLOCK TREE HELD DURING REPAIR
# repair_timing treats the tree's buffers as cells it may swap or take out: on run M's clock stage
# it took 2 of the tree builder's delay buffers out and swapped 13 tree buffers to SLVT, and the
# clock gates' pins came 22 ps earlier on average, which undid the balance of gated against ungated
# registers that the tree pass had set. Buffers that drive a clock net are held (dont_touch) while
# a stage repairs, and released afterwards, so that the database carries no hold of its own.
proc clock_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc hold_clock_tree {} {
  set held [clock_tree_buffers]
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "kit: [llength $held] clock tree buffers held during repair"
  return $held
}

proc release_clock_tree {held} {
  foreach inst $held { $inst setDoNotTouch 0 }
}
