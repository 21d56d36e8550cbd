# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location, one domain each
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains by clock domain. Each chain stays inside one domain, so no
# chain needs a lockup latch. Five core chains, two rx chains and one
# ring chain keep the longest chain, which sets the shift cycles of a
# pattern, as short as eight such chains can.
set chain_clocks {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 rx_clk
  6 rx_clk
  7 ring_clk
}

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

set flop_count 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}

set assigned 0
set ::scan_flop_clock [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      lappend flops($clock) [list $inst $cell]
      dict set ::scan_flop_clock [$inst getName] $clock
      incr assigned
    }
  }
}
if { $assigned != $flop_count } {
  utl::error FLW 930 "$assigned of $flop_count scan flops belong to one of the chain clocks."
}

# ------------------------------------------------------------------
# Order by place
# ------------------------------------------------------------------

# Flops sorted by one coordinate of their place, 0 for x and 1 for y
proc by_place { members axis } {
  set keyed {}
  foreach member $members {
    lappend keyed [list [lindex [[lindex $member 0] getLocation] $axis] $member]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# A chain runs east along the lower half of its band and back west
# along the upper half, so both of its ends lie at the west end of the
# strip beside the scan pins.
proc loop_order { members } {
  set rising [by_place $members 1]
  set half   [expr { [llength $rising] / 2 }]
  set out    [by_place [lrange $rising 0 [expr { $half - 1 }]] 0]
  set back   [lreverse [by_place [lrange $rising $half end] 0]]
  return [concat $out $back]
}

# A flop whose data pin is driven, past buffers, from a tie cell, from a
# flop of another clock or from such a flop in turn is a synchronizer
# stage. An open data pin counts as tied.
proc synchronizer_stage { inst clock depth } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set kind [[$driver getMaster] getName]
    set name [$driver getName]
    if { [string match sg13g2_tie* $kind] } {
      return 1
    }
    if { [regexp {^sg13g2_(buf|dlygate)} $kind] } {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if { ![dict exists $::scan_flop_clock $name] } {
      return 0
    }
    if { [dict get $::scan_flop_clock $name] ne $clock } {
      return 1
    }
    if { $depth == 0 } {
      return 0
    }
    incr depth -1
    set net [[$driver findITerm D] getNet]
  }
  return 1
}

# A chain may not end on any stage of a synchronizer, so that the scan
# output never loads a flop that may still be resolving. A first stage
# loads from a register of another clock, or, in a reset synchronizer,
# a constant; a later stage loads from such a flop. Ports count as
# synchronous to the flop's clock. The data cone is searched as well,
# so that a crossing through logic is refused too.
proc may_end_chain { member clock } {
  if { [synchronizer_stage [lindex $member 0] $clock 3] } {
    return 0
  }
  set cell [lindex $member 1]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq "D" } {
      set data $pin
    }
  }
  set starts [get_fanin -to $data -startpoints_only -flat]
  if { [llength $starts] == 0 } {
    return 0
  }
  foreach start $starts {
    if { [get_property $start is_port] } {
      continue
    }
    set clocks [get_property $start clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock } {
      return 0
    }

    # A start that is fed from another clock is a synchronizer's first
    # stage, so this flop is a later stage, whose output may feed only the
    # next stage.
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if { [get_property $pin lib_pin_name] ne "D" } {
        continue
      }
      foreach before [get_fanin -to $pin -startpoints_only -flat] {
        if { [get_property $before is_port] } {
          continue
        }
        set before_clocks [get_property $before clocks]
        if { [llength $before_clocks] != 1 || [get_name [lindex $before_clocks 0]] ne $clock } {
          return 0
        }
      }
    }
  }
  return 1
}

# Height of a chain's two pins on the west edge, added
proc pin_height { index } {
  set height 0
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 933 "The block has no port $name."
    }
    foreach bpin [$bterm getBPins] {
      set box    [lindex [$bpin getBoxes] 0]
      set height [expr { $height + ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  return $height
}

set chains [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set indexes {}
  dict for { index chain_clock } $chain_clocks {
    if { $chain_clock eq $clock } {
      lappend indexes [list [pin_height $index] $index]
    }
  }

  # The pins are placed before the chains exist, so each band goes to
  # the chain whose pins stand at the same rank up the west edge.
  set indexes [lmap entry [lsort -integer -index 0 $indexes] { lindex $entry 1 }]

  # The domain's flops are cut into as many bands up the strip as it
  # has chains, with equal counts.
  set members [by_place $flops($clock) 1]
  set total   [llength $members]
  set bands   [llength $indexes]
  set first   0
  set band    0
  foreach index $indexes {
    incr band
    set last  [expr { ($total * $band) / $bands - 1 }]
    set chain [loop_order [lrange $members $first $last]]
    set first [expr { $last + 1 }]

    for { set tail [expr { [llength $chain] - 1 }] } { $tail >= 0 } { incr tail -1 } {
      if { [may_end_chain [lindex $chain $tail] $clock] } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 931 "Chain $index has no flop that may end it."
    }
    set end   [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $end]]
    dict set chains $index $chain
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 932 "The block has no port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "last flop"]

set longest 0
foreach index [lsort -integer [dict keys $chains]] {
  set chain    [dict get $chains $index]
  set previous [port_net "scan_in\[$index\]"]
  foreach member $chain {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low. The tie cell gives way to a
  # buffer from the chain's last flop, placed beside it.
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      set used 0
      foreach other [$driver getITerms] {
        if { [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set last   [lindex $chain end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6s %-9s %6d  %s" $index [dict get $chain_clocks $index] [llength $chain] \
                  [string map {\\ {}} [$last getName]]]
  if { [llength $chain] > $longest } {
    set longest [llength $chain]
  }
}
puts $report ""
puts $report "Shift cycles per pattern: $longest"
close $report
global_connect
puts "Scan: [dict size $chains] chains stitched over $flop_count flops."
