# ------------------------------------------------------------------
# check_floorplan.tcl
# Block layout held to its floorplan and scan targets
# ------------------------------------------------------------------

# Floorplan targets
set target_utilization 0.52
set utilization_slack  0.02
set target_aspect      4.0
set aspect_slack       0.02
set signal_layers      {Metal2 Metal3 Metal4 Metal5}

# Outline of the four-lane derivative, in um
set frozen_die         {0 0 3500.16 884.52}
set frozen_core        {7.68 7.56 3492.48 876.96}

# Scan targets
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
set balance_slack 0.01

# ------------------------------------------------------------------
# Layout and settings
# ------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Settings are read from the flow's configuration as written.
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# A case under tests/cases may change the layout before the checks.
if { [info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne "" } {
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set results {}

proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------
# Core size and utilization
# ------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect      [expr { $core_width / $core_height }]
record "core aspect" [expr { abs($aspect - $target_aspect) <= $aspect_slack * $target_aspect }] \
  [format "%.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] ni { CORE_WELLTAP CORE_SPACER } } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
record "utilization" [expr { abs($utilization - $target_utilization) <= $utilization_slack }] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr { 100 * $utilization }] $cell_area $macro_area]

# ------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------

proc same_box { box expected } {
  foreach value $box frozen $expected {
    if { $value eq "" || $frozen eq "" || abs($value - $frozen) > 0.001 } {
      return 0
    }
  }
  return 1
}

foreach { name rect setting frozen } [list die $die DIE_AREA $frozen_die core $core CORE_AREA $frozen_core] {
  set layout [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
  record "$name" [same_box $layout $frozen] "layout $layout um, frozen $frozen um"
  set configured [expr { [dict exists $settings $setting] ? [dict get $settings $setting] : "" }]
  record "$name setting" [same_box $configured $frozen] "$setting = $configured"
}

# ------------------------------------------------------------------
# Macro rows, orientation and halos
# ------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    dict set macros [$inst getName] $inst
  }
}

# The side of the macro that holds its signal pins, after orientation
proc pin_side { inst } {
  set box  [$inst getBBox]
  set low  0
  set high 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { $y - [$box yMin] < [$box yMax] - $y } { incr low } else { incr high }
  }
  if { $high == 0 && $low > 0 } { return south }
  if { $low == 0 && $high > 0 } { return north }
  return mixed
}

set south_row {u_bank_0.u_sram u_bank_1.u_sram u_bank_2.u_sram u_bank_3.u_sram}
set north_row {u_table_a.u_sram u_table_b.u_sram u_filter.u_state.u_sram u_beam_out.u_fifo.u_sram}
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

foreach { row edge facing } [list $south_row south north $north_row north south] {
  foreach path $row {
    if { ![dict exists $macros $path] } {
      record "macro $path" 0 "not found"
      continue
    }
    set inst [dict get $macros $path]
    set box  [$inst getBBox]
    set flush [expr { $edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax] }]
    set side  [pin_side $inst]
    set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
    record "macro $path" [expr { $flush && $side eq $facing && $on_grid }] \
      "[$inst getOrient], pins face $side, [expr { $flush ? "flush with" : "off" }] the $edge core edge[expr { $on_grid ? "" : ", off grid" }]"

    set halo [$inst getHalo]
    if { $halo eq "NULL" } {
      record "halo $path" 0 "none"
    } else {
      set wide [expr { [microns [$halo xMin]] >= $halo_x && [microns [$halo xMax]] >= $halo_x &&
                       [microns [$halo yMin]] >= $halo_y && [microns [$halo yMax]] >= $halo_y }]
      record "halo $path" $wide [format "%.1f %.1f %.1f %.1f um" [microns [$halo xMin]] [microns [$halo yMin]] \
                                   [microns [$halo xMax]] [microns [$halo yMax]]]
    }
  }
}

# The banks stand west to east in order, as do the tables before the
# FIFO, with the middle channel on the centre line.
set order_ok 1
set previous ""
foreach path $south_row {
  if { ![dict exists $macros $path] } { set order_ok 0; continue }
  set x [[[dict get $macros $path] getBBox] xMin]
  if { $previous ne "" && $x <= $previous } { set order_ok 0 }
  set previous $x
}
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
if { [dict exists $macros u_bank_1.u_sram] && [dict exists $macros u_bank_2.u_sram] } {
  set channel_west [[[dict get $macros u_bank_1.u_sram] getBBox] xMax]
  set channel_east [[[dict get $macros u_bank_2.u_sram] getBBox] xMin]
  if { $middle < $channel_west || $middle > $channel_east } { set order_ok 0 }
}
record "bank order" $order_ok "banks 0 to 3 west to east, middle channel on the centre line"

# Rows keep clear of each macro and its halo.
set row_overlaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for { path inst } $macros {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr { $halo eq "NULL" ? 0 : 1 }]
    set x0 [expr { [$box xMin] - ($grow ? [$halo xMin] : 0) }]
    set y0 [expr { [$box yMin] - ($grow ? [$halo yMin] : 0) }]
    set x1 [expr { [$box xMax] + ($grow ? [$halo xMax] : 0) }]
    set y1 [expr { [$box yMax] + ($grow ? [$halo yMax] : 0) }]
    if { [$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax] } {
      incr row_overlaps
    }
  }
}
record "keep-outs" [expr { $row_overlaps == 0 }] "$row_overlaps rows reach into a macro or its halo"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list \
        [expr { $x - [$die xMin] }] west [expr { [$die xMax] - $x }] east \
        [expr { $y - [$die yMin] }] south [expr { [$die yMax] - $y }] north]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      return [list $nearest $x $y [[$box getTechLayer] getName]]
    }
  }
  return {unplaced 0 0 none}
}

set pin_rules {
  {core_clk core_rst_n rx_clk rx_rst_n stave_*} south middle
  {beam_*}                                      north east_of_middle
  {ping_* sector_*}                             east  any
  {ring_* scan_*}                               west  any
}
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach { patterns edge where } $pin_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } { set matched 1 }
    }
    if { !$matched || [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    incr count
    lassign [pin_edge $bterm] side x y layer
    set good [expr { $side eq $edge && $layer in $signal_layers }]
    if { $where eq "middle" && [info exists channel_west] } {
      set good [expr { $good && $x > $channel_west && $x < $channel_east }]
    } elseif { $where eq "east_of_middle" } {
      set good [expr { $good && $x > $die_middle }]
    }
    if { !$good } {
      lappend wrong "$name ($side, $layer)"
    }
  }
  record "pins $patterns" [expr { $count > 0 && [llength $wrong] == 0 }] \
    "$count pins, [llength $wrong] off $edge [string map {_ { }} $where][expr { [llength $wrong] ? ": [lrange $wrong 0 4]" : "" }]"
}

if { [dict exists $macros u_beam_out.u_fifo.u_sram] } {
  set beam_x {}
  foreach bterm [$block getBTerms] {
    if { [string match beam_* [$bterm getName]] } {
      lappend beam_x [lindex [pin_edge $bterm] 1]
    }
  }
  set beam_middle [expr { ([tcl::mathfunc::min {*}$beam_x] + [tcl::mathfunc::max {*}$beam_x]) / 2 }]
  set nearest ""
  set best    ""
  foreach path $north_row {
    if { ![dict exists $macros $path] } { continue }
    set box [[dict get $macros $path] getBBox]
    set distance [expr { $beam_middle < [$box xMin] ? [$box xMin] - $beam_middle :
                         ($beam_middle > [$box xMax] ? $beam_middle - [$box xMax] : 0) }]
    if { $best eq "" || $distance < $best } {
      set best    $distance
      set nearest $path
    }
  }
  record "beam FIFO beside beam pins" [expr { $nearest eq "u_beam_out.u_fifo.u_sram" }] "nearest north macro: $nearest"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set low  [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
record "routing layer settings" [expr { $low eq "Metal2" && $high eq "Metal5" }] "$low to $high"

# A routed layout reaches the cells' pins on Metal1 as well, which the
# requirements allow for signals.
set wire_layers [concat Metal1 $signal_layers]
set stray 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { SIGNAL CLOCK } } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set step [$decoder next]
    if { $step == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [$decoder getLayer]
      if { $layer ne "NULL" && [$layer getName] ni $wire_layers } {
        incr stray
      }
    }
  }
}
record "signal wires" [expr { $stray == 0 }] "$stray wire segments outside Metal1 to Metal5"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {^sg13g2_(df|dl[hl]r?q?_)} $master] } {
    lappend plain [$inst getName]
  }
}
record "scan flops" [expr { [llength $plain] == 0 && [llength $scan_flops] > 0 }] \
  "[llength $scan_flops] scan flops, [llength $plain] plain[expr { [llength $plain] ? ": [lrange $plain 0 4]" : "" }]"

# The port that reaches a pin through buffers, inverters and clock
# gates
proc driving_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } {
      return none
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } { set input [$inst findITerm CLK] }
    if { $input eq "NULL" } { return none }
    set net [$input getNet]
  }
  return none
}

set unenabled 0
foreach inst $scan_flops {
  if { [driving_port [$inst findITerm SCE]] ne "scan_en" } {
    incr unenabled
  }
}
record "scan enable" [expr { $unenabled == 0 }] "$unenabled scan flops not fed from scan_en"

# A flop whose data pin is driven, past buffers, from a tie cell, from a
# flop of another clock or from such a flop in turn is a synchronizer
# stage. An open data pin counts as tied.
proc synchronizer_stage { inst clock depth } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } {
      return 0
    }
    set kind [[$driver getMaster] getName]
    if { [string match sg13g2_tie* $kind] } {
      return 1
    }
    if { [regexp {^sg13g2_(buf|dlygate)} $kind] } {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if { ![string match sg13g2_sdf* $kind] } {
      return 0
    }
    if { [driving_port [$driver findITerm CLK]] ne $clock } {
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

# Fewest shift cycles that a number of chains can give, each chain
# inside one domain, for the domains' flop counts
proc fewest_cycles { counts chains } {
  set own_count [lindex $counts 0]
  set rest      [lrange $counts 1 end]
  if { [llength $rest] == 0 } {
    return [expr { ($own_count + $chains - 1) / $chains }]
  }
  set best ""
  for { set own 1 } { $own <= $chains - [llength $rest] } { incr own } {
    set cycles [expr { max(($own_count + $own - 1) / $own, [fewest_cycles $rest [expr { $chains - $own }]]) }]
    if { $best eq "" || $cycles < $best } {
      set best $cycles
    }
  }
  return $best
}

# Flops and chains of each domain
set domain_flops [dict create]
foreach inst $scan_flops {
  dict incr domain_flops [driving_port [$inst findITerm CLK]]
}
set domain_chains [dict create]
dict for { index clock } $chain_clocks {
  dict incr domain_chains $clock
}

# Balance bound. The stitch cuts each domain into equal bands, within
# one flop of the domain's mean, and the longest chain sets the shift
# cycles of every pattern. A chain may therefore hold at most 1% more
# than its domain's mean, and the longest chain at most 1% more than
# the fewest cycles that the chains can give at all. Any other split
# of the chains among the domains costs far more (25% here).
set domain_mean  [dict create]
set domain_bound [dict create]
dict for { clock chains } $domain_chains {
  set flops [expr { [dict exists $domain_flops $clock] ? [dict get $domain_flops $clock] : 0 }]
  dict set domain_mean  $clock [expr { double($flops) / $chains }]
  dict set domain_bound $clock [expr { int(ceil((1 + $balance_slack) * $flops / $chains)) }]
}

# Scan links may pass through the buffers, delay cells and inverter
# pairs that hold repair or timing repair added after placement, so a
# link is followed through them. A link with an odd number of
# inverters is a fault.
proc link_cell { inst } {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}
# Nets that a net reaches through such cells, each with its number of
# inversions modulo 2
proc buffered_nets { net } {
  set nets [list [list $net 0]]
  set seen [list $net]
  for { set index 0 } { $index < [llength $nets] && $index < 256 } { incr index } {
    lassign [lindex $nets $index] here parity
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [link_cell $inst] } {
        set output [[$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]] getNet]
        if { $output ne "NULL" && $output ni $seen } {
          lappend seen $output
          set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
          lappend nets [list $output [expr { $parity ^ $flip }]]
        }
      }
    }
  }
  return $nets
}
# The flop whose scan input a net reaches, how many it reaches, and
# whether the link inverts
proc scan_successor { net } {
  set found {}
  set inverted 0
  foreach pair [buffered_nets $net] {
    lassign $pair each parity
    foreach iterm [$each getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [$iterm getInst]
        set inverted [expr { $inverted || $parity }]
      }
    }
  }
  list [lindex $found 0] [llength $found] $inverted
}

set stitched 0
set longest  0
set longest_chain none
set scan_nets [dict create]
foreach index [lsort -integer [dict keys $chain_clocks]] {
  set expected [dict get $chain_clocks $index]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net  [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set length 0
  set clocks {}
  set last ""
  set chain_faults {}
  while { $net ne "NULL" && $length <= [llength $scan_flops] } {
    foreach pair [buffered_nets $net] {
      dict set scan_nets [lindex $pair 0] 1
    }
    lassign [scan_successor $net] next forks inverted
    if { $forks > 1 } {
      lappend chain_faults "forks after $length flops"
    }
    if { $inverted } {
      lappend chain_faults "inverted link after $length flops"
    }
    if { $next eq "" } {
      break
    }
    incr length
    lappend clocks [driving_port [$next findITerm CLK]]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set out [$block findBTerm "scan_out\[$index\]"]
  set reaches_out 0
  if { $net ne "NULL" && $out ne "NULL" && [$out getNet] ne "NULL" } {
    foreach pair [buffered_nets $net] {
      lassign $pair each parity
      if { $each eq [$out getNet] } {
        set reaches_out 1
        if { $parity } {
          lappend chain_faults "inverted link to scan_out\[$index\]"
        }
      }
    }
  }

  set faults $chain_faults
  if { $length == 0 } {
    lappend faults "no flops"
  }
  if { $clocks ne [list $expected] } {
    lappend faults "clocks [join $clocks {, }] where $expected is due"
  }
  if { !$reaches_out } {
    lappend faults "not to scan_out\[$index\]"
  }
  if { $last ne "" && [synchronizer_stage $last $expected 3] } {
    lappend faults "ends on a synchronizer stage"
  }
  set bound [dict get $domain_bound $expected]
  if { $length > $bound } {
    lappend faults "over the bound"
  }
  set mean [dict get $domain_mean $expected]
  set over [expr { $mean > 0 ? 100.0 * ($length / $mean - 1) : 0.0 }]
  record "scan chain $index" [expr { [llength $faults] == 0 }] \
    [format "%s, %d flops, %+.1f%% on the domain mean, bound %d%s" \
       [expr { [llength $clocks] ? [join $clocks {, }] : "no clock" }] $length $over $bound \
       [expr { [llength $faults] ? ": [join $faults {; }]" : "" }]]

  incr stitched $length
  if { $length > $longest } {
    set longest       $length
    set longest_chain $index
  }
}
record "scan chains" [expr { $stitched == [llength $scan_flops] }] \
  "$stitched of [llength $scan_flops] scan flops on [dict size $chain_clocks] chains"

# Only the domains of the table count. A flop of any other clock lies
# on a chain of the wrong clock, which that chain's record fails.
set counts {}
dict for { clock chains } $domain_chains {
  lappend counts [expr { [dict exists $domain_flops $clock] ? [dict get $domain_flops $clock] : 0 }]
}
set fewest [fewest_cycles $counts [dict size $chain_clocks]]
set bound  [expr { int(ceil((1 + $balance_slack) * $fewest)) }]
record "scan shift cycles" [expr { $longest <= $bound }] \
  "$longest per pattern (chain $longest_chain), fewest possible $fewest, bound $bound"

# ------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow spare_rules.tcl]
set spare_share      {0.01 0.02}
set dbu              [$block getDbUnitsPerMicron]
set spare_tile       [expr { round($spare_tile_um * $dbu) }]

# Width of a group with its ties, and the masters that make it whole
set spare_inputs 0
set spare_width  0
set spare_kinds  {}
foreach { name master_name } $spare_gates {
  set master [[ord::get_db] findMaster $master_name]
  lappend spare_kinds $master_name
  incr spare_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
      incr spare_inputs
    }
  }
}
set spare_kinds [lsort $spare_kinds]
set spare_tie_count [expr { ($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout }]
incr spare_width [expr { $spare_tie_count * [[[ord::get_db] findMaster $spare_tie_master] getWidth] }]
set spare_segments [spare_tile_segments $block $spare_tile $spare_width]

# Spare cells by group. A spare name that is no gate or tie of a group
# counts as a stray.
set spare_groups [dict create]
set spare_ties   {}
set spare_stray  {}
set spare_area   0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { ![regexp {^spare_(c\d+_r\d+)_(.+)$} $name -> group member] } {
    lappend spare_stray $name
  } elseif { [regexp {^tie_\d+$} $member] && [$master getName] eq $spare_tie_master } {
    lappend spare_ties $inst
  } elseif { [dict exists $spare_gates $member] } {
    dict lappend spare_groups $group $inst
  } else {
    lappend spare_stray $name
  }
}
set spare_cells [expr { [llength $spare_ties] + [llength $spare_stray] }]
dict for { group gates } $spare_groups {
  incr spare_cells [llength $gates]
}

# Every tile with rows holds one whole group, whose bounding box has
# its centre inside the tile.
set missing    {}
set incomplete {}
set outside    {}
dict for { tile segments } $spare_segments {
  set group [format "c%02d_r%02d" {*}$tile]
  if { ![dict exists $spare_groups $group] } {
    lappend missing $group
    continue
  }
  set gates [dict get $spare_groups $group]
  if { [lsort [lmap gate $gates { [$gate getMaster] getName }]] ne $spare_kinds } {
    lappend incomplete $group
  }
  set x0 ""
  set y0 ""
  set x1 ""
  set y1 ""
  foreach gate $gates {
    set box [$gate getBBox]
    set x0 [expr { $x0 eq "" ? [$box xMin] : min($x0, [$box xMin]) }]
    set y0 [expr { $y0 eq "" ? [$box yMin] : min($y0, [$box yMin]) }]
    set x1 [expr { $x1 eq "" ? [$box xMax] : max($x1, [$box xMax]) }]
    set y1 [expr { $y1 eq "" ? [$box yMax] : max($y1, [$box yMax]) }]
  }
  set column   [expr { (($x0 + $x1) / 2 - [$core xMin]) / $spare_tile }]
  set tile_row [expr { (($y0 + $y1) / 2 - [$core yMin]) / $spare_tile }]
  if { [list $column $tile_row] ne $tile } {
    lappend outside $group
  }
}
foreach group [dict keys $spare_groups] {
  if { ![regexp {^c(\d+)_r(\d+)$} $group -> column tile_row] ||
       ![dict exists $spare_segments [list [scan $column %d] [scan $tile_row %d]]] } {
    lappend outside $group
  }
}
set group_faults {}
foreach { label names } [list missing $missing incomplete $incomplete "outside their tile" $outside stray $spare_stray] {
  if { [llength $names] } {
    lappend group_faults "[llength $names] $label: [lrange [lsort -dictionary $names] 0 4]"
  }
}
record "spare groups" [expr { [dict size $spare_segments] > 0 && [llength $group_faults] == 0 }] \
  "[dict size $spare_groups] groups in [dict size $spare_segments] tiles with rows[expr { [llength $group_faults] ? ", [join $group_faults {; }]" : "" }]"

set share [expr { $cell_area > 0 ? $spare_area / $cell_area : 0.0 }]
lassign $spare_share share_low share_high
record "spare area" [expr { $share >= $share_low && $share <= $share_high }] \
  [format "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, within %.0f%% to %.0f%%" \
     $spare_cells $spare_area [expr { 100 * $share }] $cell_area \
     [expr { 100 * $share_low }] [expr { 100 * $share_high }]]

# An input is held when the tie of its own group is the only driver of
# its net, and no port is on that net.
proc spare_tied { iterm group } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set own_tie 0
  set drivers 0
  foreach other [$net getITerms] {
    if { ![$other isOutputSignal] } {
      continue
    }
    incr drivers
    set inst [$other getInst]
    if { [string match spare_${group}_tie_* [$inst getName]] && [[$inst getMaster] getName] eq $::spare_tie_master } {
      set own_tie 1
    }
  }
  return [expr { $own_tie && $drivers == 1 }]
}

# Every spare input tied, every spare output open
set untied  {}
set driven  {}
set inputs  0
set outputs 0
dict for { group gates } $spare_groups {
  foreach gate $gates {
    set name [$gate getName]
    foreach iterm [$gate getITerms] {
      set pin "$name/[[$iterm getMTerm] getName]"
      if { [$iterm isOutputSignal] } {
        incr outputs
        if { [$iterm getNet] ne "NULL" } {
          lappend driven $pin
        }
      } elseif { [$iterm isInputSignal] } {
        incr inputs
        if { ![spare_tied $iterm $group] } {
          lappend untied $pin
        }
      }
    }
  }
}
set overloaded {}
set most 0
foreach tie $spare_ties {
  set net [[$tie findITerm L_LO] getNet]
  set load [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
  set most [expr { max($most, $load) }]
  if { $load > $spare_tie_fanout } {
    lappend overloaded "[$tie getName] ($load)"
  }
}
record "spare ties" [expr { $inputs > 0 && [llength $untied] == 0 && [llength $overloaded] == 0 }] \
  [format "%d inputs on %d ties, at most %d pins a tie, %d not tied in their group, %d ties over %d%s" \
     $inputs [llength $spare_ties] $most [llength $untied] [llength $overloaded] $spare_tie_fanout \
     [expr { [llength $untied] + [llength $overloaded] ? ": [lrange [concat $untied $overloaded] 0 4]" : "" }]]
record "spare outputs" [expr { $outputs > 0 && [llength $driven] == 0 }] \
  "$outputs outputs, [llength $driven] connected[expr { [llength $driven] ? ": [lrange $driven 0 4]" : "" }]"

# Clock nets are traced back from every clock pin through the cells
# that drive them, as far as a port.
set clock_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets $net 1
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" && ![dict exists $clock_nets $net] } {
      dict set clock_nets $net 1
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } { set driver [$candidate getInst] }
      }
      if { $driver eq "" } {
        break
      }
      set input [$driver findITerm A]
      if { $input eq "NULL" } { set input [$driver findITerm CLK] }
      if { $input eq "NULL" } { break }
      set net [$input getNet]
    }
  }
}
set on_scan  {}
set on_clock {}
foreach inst [concat {*}[dict values $spare_groups] $spare_ties] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [dict exists $scan_nets $net] } {
      lappend on_scan [$inst getName]
    }
    if { [dict exists $clock_nets $net] } {
      lappend on_clock [$inst getName]
    }
  }
}
set on_scan  [lsort -unique $on_scan]
set on_clock [lsort -unique $on_clock]
record "spare scan and clock" [expr { $spare_cells > 0 && [llength $on_scan] + [llength $on_clock] == 0 }] \
  "$spare_cells spare cells, [llength $on_scan] on a scan chain, [llength $on_clock] on a clock net[expr { [llength $on_scan] + [llength $on_clock] ? ": [lrange [concat $on_scan $on_clock] 0 4]" : "" }]"

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set failed 0
set report [open $::env(CHECK_REPORT) w]
foreach result $results {
  lassign $result name verdict detail
  set line [format "%-4s  %-36s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if { $verdict eq "FAIL" } { incr failed }
}
puts $report "[llength $results] checks, $failed failed"
close $report
puts "[llength $results] checks, $failed failed"
if { $failed > 0 } {
  exit 1
}
