# ------------------------------------------------------------------
# ring_eco.tcl
# Ring node replaced on the routed 1.0 block
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
set prefix  $::env(ECO_UNIT).
set log     [open $reports/ring_eco.txt w]

proc note { text } {
  puts "ECO: $text"
  puts $::log $text
}

# ------------------------------------------------------------------
# New netlist
# ------------------------------------------------------------------

# The synthesized netlist is flat, with one cell a statement and no
# assign, so each statement after the declarations is a cell. An
# escaped Verilog name keeps its brackets in the database, escaped.
proc plain_name { name } {
  set name [string trim $name]
  if { [string index $name 0] eq "\\" } {
    return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  return $name
}

set output_pins {Y X Q Q_N L_HI L_LO}

# Cells, their pins and the pins on each net of a netlist
proc read_netlist { path } {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  set masters [dict create]
  set pins    [dict create]
  set on_net  [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if { ![regexp {^(sg13g2_\S+|RM_IHPSG13_\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body] } {
      continue
    }
    set name [plain_name $name]
    dict set masters $name $master
    foreach { all pin net } [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if { $net eq "" } {
        continue
      }
      set net [plain_name $net]
      dict lappend pins $name $pin $net
      dict lappend on_net $net [list $name $pin]
    }
  }
  dict create masters $masters pins $pins on_net $on_net
}

# The unit is the cells of its instance and the top-level glue that
# serves only them, which synthesis may restructure with the unit.
proc unit_cells { netlist prefix } {
  set masters [dict get $netlist masters]
  set pins    [dict get $netlist pins]
  set on_net  [dict get $netlist on_net]
  set unit [dict create]
  dict for { name master } $masters {
    if { [string match $prefix* $name] } {
      dict set unit $name 1
    }
  }
  set grown 1
  while { $grown } {
    set grown 0
    dict for { name master } $masters {
      if { [dict exists $unit $name] || [string first . $name] >= 0 } {
        continue
      }
      set serves 1
      set outputs 0
      foreach { pin net } [dict get $pins $name] {
        if { $pin ni $::output_pins } {
          continue
        }
        incr outputs
        if { $net in $::new_ports } {
          set serves 0
        }
        foreach other [dict get $on_net $net] {
          if { [lindex $other 0] ne $name && ![dict exists $unit [lindex $other 0]] } {
            set serves 0
          }
        }
      }
      if { $serves && $outputs > 0 } {
        dict set unit $name 1
        set grown 1
      }
    }
  }
  return $unit
}

# Ports of the new netlist, by name
set file [open $::env(ECO_NETLIST)]
regsub -all {\s+} [read $file] { } flat
close $file
set new_ports {}
foreach { all direction range names } [regexp -all -inline {(input|output) (\[\d+:\d+\] )?([^;]+);} $flat] {
  foreach port [split $names ,] {
    set port [string trim $port]
    if { $range eq "" } {
      lappend new_ports $port
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend new_ports "$port\[$bit\]"
      }
    }
  }
}

set new_netlist [read_netlist $::env(ECO_NETLIST)]
set old_netlist [read_netlist $::env(ECO_BASE_NETLIST)]
set all_masters [dict get $new_netlist masters]
set net_pins    [dict get $new_netlist on_net]
set new_unit    [unit_cells $new_netlist $prefix]
set old_unit    [unit_cells $old_netlist $prefix]

set new_masters    [dict create]
set new_pins       [dict create]
set buffer_inputs  [dict create]
set buffer_outputs [dict create]
dict for { name master } $all_masters {
  set pins [dict get $new_netlist pins $name]
  if { [dict exists $new_unit $name] } {
    dict set new_masters $name $master
    dict set new_pins $name $pins
    continue
  }
  foreach { pin net } $pins {
    if { $pin eq "A" } {
      dict set buffer_inputs $name A $net
    } elseif { $pin eq "X" } {
      dict set buffer_outputs $name $net
    }
  }
}

# Top-level cells are numbered anew by each synthesis, so one outside
# the unit is known by its kind and what drives its inputs.
proc signature { netlist name depth } {
  set masters [dict get $netlist masters]
  set on_net  [dict get $netlist on_net]
  # Drive strength aside, since synthesis sizes the glue anew
  regsub {_\d+$} [dict get $masters $name] {} kind
  set parts [list $kind]
  foreach { pin net } [dict get $netlist pins $name] {
    if { $pin in $::output_pins } {
      continue
    }
    set source "?"
    if { $net in $::new_ports } {
      set source "port $net"
    } else {
      foreach other [dict get $on_net $net] {
        lassign $other cell cell_pin
        if { $cell_pin in $::output_pins } {
          if { [string first . $cell] >= 0 } {
            set source "$cell $cell_pin"
          } elseif { $depth > 0 } {
            set source "\[[signature $netlist $cell [expr { $depth - 1 }]]\]"
          }
        }
      }
    }
    lappend parts "$pin=$source"
  }
  join [lsort $parts] " "
}

set old_by_signature [dict create]
dict for { name master } [dict get $old_netlist masters] {
  if { [string first . $name] < 0 && ![dict exists $old_unit $name] } {
    dict lappend old_by_signature [signature $old_netlist $name 4] $name
  }
}

# Name in the layout of an outside cell of the new netlist
proc layout_name { name } {
  if { [string first . $name] >= 0 } {
    return $name
  }
  set key [signature $::new_netlist $name 4]
  if { [dict exists $::old_by_signature $key] && [llength [dict get $::old_by_signature $key]] == 1 } {
    return [dict get $::old_by_signature $key]
  }
  return ""
}

note "new netlist: [dict size $new_masters] cells of the ring node, [llength [lsearch -all -inline -not [dict keys $new_masters] $prefix*]] of them top-level glue"

# Synthesis buffers outside the unit are gone from the layout, which
# removed them before placement, so signals are followed through them.
proc synthesis_buffer { inst } {
  expr { ![dict exists $::new_masters $inst] && [dict exists $::all_masters $inst] &&
         [string match sg13g2_buf_* [dict get $::all_masters $inst]] }
}

proc new_driver { net } {
  while { 1 } {
    set found ""
    foreach pin [dict get $::net_pins $net] {
      if { [lindex $pin 1] in {Y X Q Q_N L_HI L_LO} } {
        set found $pin
      }
    }
    if { $found eq "" } {
      if { $net in $::new_ports } {
        return [list "" $net]
      }
      return ""
    }
    lassign $found inst name
    if { ![synthesis_buffer $inst] } {
      return $found
    }
    set next ""
    foreach { pin value } [dict get $::buffer_inputs $inst] {
      set next $value
    }
    set net $next
  }
}

proc new_outside_loads { net } {
  set loads {}
  foreach pin [dict get $::net_pins $net] {
    lassign $pin inst name
    if { [dict exists $::new_masters $inst] || $name in {Y X Q Q_N L_HI L_LO} } {
      continue
    }
    if { [synthesis_buffer $inst] } {
      lappend loads {*}[new_outside_loads [dict get $::buffer_outputs $inst]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# ------------------------------------------------------------------
# Cells of the 1.0 ring node
# ------------------------------------------------------------------

# Buffers that the flow added count with the unit when they drive only
# its cells from one of its cells, which takes in hold buffers on its
# own paths and scan links.
proc is_flow_buffer { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  expr { [regexp {^sg13g2_(buf|dlygate)} $master] &&
         ![string match u_* $name] && ![string match g_* $name] && ![string match clkbuf* $name] &&
         ![string match *scan_*_buffer* $name] }
}

# Other cells that repair adds (inverters, rebuilt gates) are never
# followed, since they change the signal, but they go with the unit
# like buffers. Port buffers, tree cells, fill and the top level's own
# cells are never among them.
proc is_flow_inverter { inst } {
  set name [$inst getName]
  expr { ![is_flow_buffer $inst] && [flow_output $inst] ne "NULL" &&
         ![regexp {^(u_|g_|clkbuf|clknet|_|input|output|FILLER|ANTENNA|TAP|scan_)} $name] }
}

proc flow_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set old [dict create]
set absorbed [dict create]
set old_glue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $prefix* $name] } {
    dict set old $name $inst
  } elseif { [dict exists $old_unit $name] } {
    dict set old $name $inst
    lappend old_glue $name
  }
}
set netlist_glue {}
dict for { name unused } $old_unit {
  if { ![string match $prefix* $name] } {
    lappend netlist_glue $name
  }
}
note "top-level glue of the old unit: [lsort $netlist_glue] in the netlist, [lsort $old_glue] in the layout"
set unit_cells [dict size $old]

# Cell that drives a net, back through the flow's buffers
proc first_driver { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_flow_buffer [$driver getInst]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Loads of a net, forward through the flow's buffers; a port counts as
# a load outside
proc last_loads { net } {
  set found {}
  if { [llength [$net getBTerms]] > 0 } {
    lappend found PORT
  }
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if { [is_flow_buffer $inst] } {
      lappend found {*}[last_loads [[$inst findITerm X] getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Repeated until nothing more joins, so that inverter pairs and
# chains through them join too
set grown 1
while { $grown } {
  set grown 0
  foreach inst [$block getInsts] {
    if { [dict exists $old [$inst getName]] || (![is_flow_buffer $inst] && ![is_flow_inverter $inst]) } {
      continue
    }
    set output [[flow_output $inst] getNet]
    if { $output eq "NULL" } {
      continue
    }

    # Driven from the unit at one input at least
    set from_unit 0
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { ![$iterm isInputSignal] || $input eq "NULL" } {
        continue
      }
      set driver [first_driver $input]
      if { $driver ne "NULL" && [dict exists $old [[$driver getInst] getName]] } {
        set from_unit 1
      }
    }
    if { !$from_unit } {
      continue
    }
    set inside 1
    foreach name [last_loads $output] {
      if { ![dict exists $old $name] } {
        set inside 0
      }
    }
    if { $inside } {
      dict set absorbed [$inst getName] $inst
      dict set old [$inst getName] $inst
      set grown 1
    }
  }
}
note "layout: $unit_cells cells of the ring node and [dict size $absorbed] buffers and inverters that serve only them"

# Outline of the old unit, which bounds the new cells' places
set xs {}
set ys {}
dict for { name inst } $old {
  lappend xs [lindex [$inst getLocation] 0]
  lappend ys [lindex [$inst getLocation] 1]
}
# A few of its cells stand far east beside the register banks, so the
# outline takes the middle 90% of the cells in each direction.
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr { [llength $xs] / 20 }]
set high [expr { [llength $xs] - 1 - [llength $xs] / 20 }]
set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
set center [list [expr { ([lindex $region 0] + [lindex $region 2]) / 2 }] \
                 [expr { ([lindex $region 1] + [lindex $region 3]) / 2 }]]
note "old unit spans ([join $region { }]) in database units"

# ------------------------------------------------------------------
# Sources of the signals that reach the old unit
# ------------------------------------------------------------------

# Key of what drives a net, past the flow's buffers: a cell pin or a
# port, by name
proc source_key { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "none"
    }
    set inst [$driver getInst]
    if { [is_flow_buffer $inst] || [string match *scan_in_buffer* [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return "pin [$inst getName] [[$driver getMTerm] getName]"
  }
}

# Nets that carried each outside signal into the old unit, with the
# old load pins on each, so new loads join the branch that served
# the same register
set input_branches [dict create]
set old_load_net   [dict create]
dict for { name inst } $old {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "NULL" && [dict exists $old [[$driver getInst] getName]] } {
      continue
    }
    set key [source_key $net]
    dict lappend input_branches $key $net
    dict set old_load_net "$name [[$iterm getMTerm] getName]" $net
  }
}
dict for { key nets } $input_branches {
  dict set input_branches $key [lsort -unique $nets]
}

# Root net of an outside load: back through the flow's buffers to the
# net that a cell or a port drives
proc root_net { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![is_flow_buffer $inst] || [dict exists $::old [$inst getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ------------------------------------------------------------------
# Clock, scan and reset of the old unit
# ------------------------------------------------------------------

set clock_leaves [dict create]
set leaf_share   [dict create]
set scan_enables {}
set old_places  [dict create]
dict for { name inst } $old {
  dict set old_places $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set clock [$inst findITerm CLK]
  if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
    dict set clock_leaves [[$clock getNet] getName] [$clock getNet]
    dict incr leaf_share [[$clock getNet] getName]
  }
  set enable [$inst findITerm SCE]
  if { $enable ne "NULL" && [$enable getNet] ne "NULL" } {
    lappend scan_enables [$enable getNet]
  }
}
set scan_enables [lsort -unique $scan_enables]
note "old unit: [dict size $clock_leaves] clock leaf nets, [llength $scan_enables] scan enable nets"

# Chain 7 head: scan_in[7] past its port buffer
set chain_index $::env(ECO_SCAN_CHAIN)
set head [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
while { 1 } {
  set next ""
  foreach load [loads_of $head] {
    if { [string match *scan_in_buffer* [[$load getInst] getName]] } {
      set next [[[$load getInst] findITerm X] getNet]
    }
  }
  if { $next eq "" } {
    break
  }
  set head $next
}
set tail_buffer [$block findInst "scan_out_buffer_$chain_index"]
if { $tail_buffer eq "NULL" } {
  utl::error FLW 950 "No scan_out_buffer_$chain_index in the block."
}

# ------------------------------------------------------------------
# Incremental routing starts before any edit
# ------------------------------------------------------------------

proc layout_state { } {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state inst [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

set start [layout_state]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------
# Output signals of the new unit
# ------------------------------------------------------------------

# Each new net is inside the unit, enters it from outside, or leaves
# it. A leaving net takes over the root net that its outside loads
# hang from; an entering one joins the branch that fed the same pins.
proc outside_pins { net } {
  set outside {}
  foreach pin [dict get $::net_pins $net] {
    if { ![dict exists $::new_masters [lindex $pin 0]] } {
      lappend outside $pin
    }
  }
  return $outside
}

proc driven_inside { net } {
  foreach pin [dict get $::net_pins $net] {
    lassign $pin inst name
    if { [dict exists $::new_masters $inst] && $name in {Y X Q Q_N L_HI L_LO} } {
      return 1
    }
  }
  return 0
}

set unit_nets [dict create]
dict for { inst pins } $new_pins {
  foreach { pin net } $pins {
    dict set unit_nets $net 1
  }
}

set net_map    [dict create]
set root_owner [dict create]
set moved_loads 0
dict for { net unused } $unit_nets {
  if { ![driven_inside $net] } {
    continue
  }
  set outside [new_outside_loads $net]
  if { $net in $new_ports } {
    lappend outside [list "" $net]
  }
  foreach pin [outside_pins $net] {
    lassign $pin inst name
    if { [synthesis_buffer $inst] && [dict get $buffer_outputs $inst] in $new_ports } {
      lappend outside [list "" [dict get $buffer_outputs $inst]]
    }
  }
  if { [llength $outside] == 0 } {
    continue
  }

  # Roots of the outside loads today
  set roots [dict create]
  set targets {}
  foreach pin $outside {
    lassign $pin inst name
    if { $inst eq "" } {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } {
        utl::error FLW 951 "Port $name of the new netlist is not in the layout."
      }
      set target $bterm
      set target_net [$bterm getNet]
    } else {
      set cell [$block findInst [layout_name $inst]]
      if { $cell eq "NULL" } {
        utl::error FLW 952 "Cell $inst, which the new ring node drives, is not in the layout."
      }
      set target [$cell findITerm $name]
      set target_net [$target getNet]
    }
    lappend targets $target
    if { $target_net ne "NULL" } {
      dict incr roots [[root_net $target_net] getName]
    }
  }

  # The root that most loads hang from, if the old unit drove it
  set chosen ""
  foreach { name count } [lsort -stride 2 -index 1 -integer -decreasing $roots] {
    set root [$block findNet $name]
    set driver [driver_of $root]
    if { ($driver eq "NULL" || [dict exists $old [[$driver getInst] getName]]) &&
         ![dict exists $root_owner $name] } {
      set chosen $root
      break
    }
  }
  if { $chosen eq "" } {
    set chosen [odb::dbNet_create $block "eco_$net"]
  }
  dict set root_owner [$chosen getName] $net
  dict set net_map $net $chosen

  # Loads that hang elsewhere move to the chosen root
  foreach target $targets {
    set now [$target getNet]
    if { $now eq "NULL" || [[root_net $now] getName] ne [$chosen getName] } {
      if { $now ne "NULL" } {
        $target disconnect
      }
      $target connect $chosen
      incr moved_loads
    }
  }
}
note "leaving nets: [dict size $net_map], outside loads moved to another root: $moved_loads"

# ------------------------------------------------------------------
# Input signals of the new unit
# ------------------------------------------------------------------

set clock_nets  {}
set branch_load [dict create]
dict for { net unused } $unit_nets {
  if { [dict exists $net_map $net] || [driven_inside $net] } {
    continue
  }
  set outside [outside_pins $net]
  if { $net in $new_ports } {
    set key "port $net"
  } else {
    set driver [new_driver $net]
    if { $driver eq "" } {
      utl::error FLW 953 "Net $net enters the new ring node with no driver."
    }
    lassign $driver inst name
    if { $inst eq "" } {
      set key "port $name"
    } else {
      set key "pin [layout_name $inst] $name"
    }
  }

  # Clock pins go to the tree's leaves later
  set only_clock 1
  foreach pin [dict get $net_pins $net] {
    lassign $pin inst name
    if { [dict exists $new_masters $inst] && $name ne "CLK" } {
      set only_clock 0
    }
  }
  if { $only_clock } {
    lappend clock_nets $net
    continue
  }

  if { [dict exists $input_branches $key] } {
    dict set net_map $net [dict get $input_branches $key]
  } else {
    puts $::log "  entering net $net from $key, which the old unit did not read"
    lassign $key kind inst name
    if { $kind eq "port" } {
      set port [$block findBTerm $inst]
      if { $port eq "NULL" } {
        utl::error FLW 958 "Port $inst, which drives the new ring node, is not in the layout."
      }
      set source [$port getNet]
    } else {
      set cell [$block findInst $inst]
      if { $cell eq "NULL" || [$cell findITerm $name] eq "NULL" } {
        utl::error FLW 954 "Pin $inst/$name, which drives the new ring node, is not in the layout."
      }
      set source [[$cell findITerm $name] getNet]
    }
    dict set net_map $net [list $source]
  }
}
note "clock nets of the new unit: $clock_nets"

# ------------------------------------------------------------------
# Old unit out, new unit in
# ------------------------------------------------------------------

set kept_nets [dict create]
dict for { net nets } $net_map {
  foreach one $nets {
    dict set kept_nets [$one getName] 1
  }
}
dict for { name inst } $old {
  odb::dbInst_destroy $inst
}

# Internal nets of the old unit that nothing uses now
set dropped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $kept_nets [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr dropped
  }
}
note "old unit removed: [dict size $old] cells, $dropped nets"

set scan_master_of [dict create]
set new_cells [dict create]
set flops {}
dict for { name master } $new_masters {
  if { [regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop] } {
    set master "sg13g2_s$flop"
  }
  set cell_master [$db findMaster $master]
  if { $cell_master eq "NULL" } {
    utl::error FLW 955 "No master $master for $name."
  }
  # Glue cells take the unit's prefix, since their numbers may be
  # taken in the layout.
  set layout_cell $name
  if { ![string match $prefix* $name] } {
    set layout_cell "${prefix}glue$name"
  }
  set inst [odb::dbInst_create $block $cell_master $layout_cell]
  dict set new_cells $name $inst
  if { [string match sg13g2_sdf* $master] } {
    lappend flops $inst
  }
}

proc branch_for { net inst pin } {
  set nets [dict get $::net_map $net]
  if { [llength $nets] == 1 } {
    return [lindex $nets 0]
  }
  if { [dict exists $::old_load_net "$inst $pin"] } {
    set before [dict get $::old_load_net "$inst $pin"]
    if { [$before getName] in [lmap n $nets { $n getName }] } {
      return $before
    }
  }

  # Otherwise the branch with the fewest loads
  set best ""
  foreach one $nets {
    set count [llength [$one getITerms]]
    if { $best eq "" || $count < $best_count } {
      set best $one
      set best_count $count
    }
  }
  return $best
}

set internal 0
set made_nets [dict create]
dict for { name pins } $new_pins {
  set inst [dict get $new_cells $name]
  foreach { pin net } $pins {
    if { $net in $clock_nets } {
      continue
    }
    if { [dict exists $net_map $net] } {
      set target [branch_for $net $name $pin]
    } elseif { [dict exists $made_nets $net] } {
      set target [dict get $made_nets $net]
    } else {
      # A name that an outside net still holds gets a prefix.
      set net_name $net
      if { [$block findNet $net_name] ne "NULL" } {
        set net_name "eco_$net"
      }
      set target [odb::dbNet_create $block $net_name]
      dict set made_nets $net $target
      incr internal
    }
    [$inst findITerm $pin] connect $target
  }
}
note "new unit: [dict size $new_cells] cells, [llength $flops] scan flops, $internal new internal nets"

# Scan enables from the old unit's branches, fewest loads first
foreach inst $flops {
  set best ""
  foreach net $scan_enables {
    set count [llength [$net getITerms]]
    if { $best eq "" || $count < $best_count } {
      set best $net
      set best_count $count
    }
  }
  [$inst findITerm SCE] connect $best
}
global_connect

# ------------------------------------------------------------------
# Placement in the old unit's rows
# ------------------------------------------------------------------

# A new cell starts where the old cell of its name stood, else at the
# middle of its placed neighbours, inside the old unit's outline.
proc clamp { x y } {
  lassign $::region x0 y0 x1 y1
  list [expr { min(max($x, $x0), $x1) }] [expr { min(max($y, $y0), $y1) }]
}

set unplaced {}
dict for { name inst } $new_cells {
  if { [dict exists $old_places $name] } {
    lassign [dict get $old_places $name] master x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    lappend unplaced $inst
  }
}
for { set pass 0 } { $pass < 4 && [llength $unplaced] > 0 } { incr pass } {
  set still {}
  foreach inst $unplaced {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM} } {
          lassign [$cell getLocation] x y
          incr sx $x
          incr sy $y
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend still $inst
      continue
    }
    lassign [clamp [expr { $sx / $count }] [expr { $sy / $count }]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
foreach inst $unplaced {
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}

# Fill gives way in the unit's rows, and only new cells move.
set margin [expr { 40 * [$block getDbUnitsPerMicron] }]
lassign $region x0 y0 x1 y1
set removed_fill 0
foreach inst [$block getInsts] {
  if { ![string match FILLER* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin } {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
note "fill cells taken out of the unit's rows: $removed_fill"

# Cells of the start database outside the new unit stand locked, so
# that only the unit's cells, the new tree cells and new buffers move.
proc place_new_cells { } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start inst $name] && ![string match $::prefix* $name] &&
         ![string match clkbuf_eco_* $name] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------

# New flops join the nearest old ring_clk leaf up to the number of ring
# flops that it clocked in 1.0, so that no leaf drives more than it was
# built for.
set fanout_limit 8
set leaf_sinks   6
proc sinks { net } {
  llength [loads_of $net]
}
proc center_of { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

set leaves {}
dict for { name net } $clock_leaves {
  if { [$block findNet $name] ne "NULL" } {
    lappend leaves $net
  }
}
set pairs {}
foreach inst $flops {
  foreach net $leaves {
    set driver [driver_of $net]
    lappend pairs [list [distance [center_of $inst] [center_of [$driver getInst]]] $inst $net]
  }
}
set clocked [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length inst net
  if { [dict exists $clocked [$inst getName]] || [dict get $leaf_share [$net getName]] <= 0 ||
       [sinks $net] >= $fanout_limit } {
    continue
  }
  dict incr leaf_share [$net getName] -1
  [$inst findITerm CLK] connect $net
  dict set clocked [$inst getName] 1
}
set left {}
foreach inst $flops {
  if { ![dict exists $clocked [$inst getName]] } {
    lappend left $inst
  }
}
note "new flops on old leaves: [dict size $clocked], left for new leaves: [llength $left]"

# The rest get a subtree of their own, so that the loads of 1.0's
# tree stay as they were built. It copies 1.0's path from the last
# root delay buffer down: a copy of that buffer beside it drives its
# own long net to a copy of the tree's top buffer, which drives
# copies of the branch buffers, each with new leaves of about six
# flops. Every flop so keeps the depth of 1.0's tree, and 1.0's root
# net gains no load. The copies start as 1.0's masters and are sized
# after routing.
set leaf_driver   [[driver_of [lindex $leaves 0]] getInst]
set leaf_master   [$leaf_driver getMaster]
set branch_driver [[driver_of [[$leaf_driver findITerm A] getNet]] getInst]
set tree_top [[driver_of [[$branch_driver findITerm A] getNet]] getInst]
set tap_driver [[driver_of [[$tree_top findITerm A] getNet]] getInst]
set tap_net [[$tap_driver findITerm A] getNet]
note "ring_clk tree: [$tap_driver getName] on [$tap_net getName], top [$tree_top getName], branch [$branch_driver getName]"

proc centroid { insts } {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center_of $inst] x y
    incr sx $x
    incr sy $y
  }
  list [expr { $sx / [llength $insts] }] [expr { $sy / [llength $insts] }]
}
proc new_buffer { master name input spot } {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc by_x { insts } {
  lsort -command { apply {{a b} { expr { [lindex [center_of $a] 0] - [lindex [center_of $b] 0] } }} } $insts
}

set new_leaves {}
set new_branches {}
set eco_root ""
if { [llength $left] > 0 } {
  set leaf_count   [expr { ([llength $left] + $leaf_sinks - 1) / $leaf_sinks }]
  set branch_count [expr { ($leaf_count + $leaf_sinks - 1) / $leaf_sinks }]

  # Leaves split the flops evenly, in order along the strip
  set groups {}
  set sorted [by_x $left]
  for { set index 0 } { $index < $leaf_count } { incr index } {
    set first [expr { $index * [llength $sorted] / $leaf_count }]
    set next  [expr { ($index + 1) * [llength $sorted] / $leaf_count }]
    lappend groups [lrange $sorted $first [expr { $next - 1 }]]
  }

  # Fill gives way beside the copied root buffer.
  lassign [center_of $tap_driver] x y
  set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
  foreach inst [$block getInsts] {
    if { [string match FILLER* [$inst getName]] } {
      lassign [center_of $inst] fx fy
      if { abs($fx - $x) <= $reach && abs($fy - $y) <= $reach } {
        odb::dbInst_destroy $inst
      }
    }
  }
  set eco_tap  [new_buffer [$tap_driver getMaster] clkbuf_eco_tap_ring_clk $tap_net [center_of $tap_driver]]
  set eco_root [new_buffer [$tree_top getMaster] clkbuf_eco_root_ring_clk [[$eco_tap findITerm X] getNet] \
                  [center_of $tree_top]]
  set root_net [[$eco_root findITerm X] getNet]
  for { set branch 0 } { $branch < $branch_count } { incr branch } {
    set first [expr { $branch * $leaf_count / $branch_count }]
    set next  [expr { ($branch + 1) * $leaf_count / $branch_count }]
    set members [concat {*}[lrange $groups $first [expr { $next - 1 }]]]
    set buffer [new_buffer [$branch_driver getMaster] clkbuf_eco_branch_${branch}_ring_clk $root_net [centroid $members]]
    lappend new_branches $buffer
    foreach group [lrange $groups $first [expr { $next - 1 }]] {
      set leaf [new_buffer $leaf_master clkbuf_eco_leaf_[llength $new_leaves]_ring_clk \
                  [[$buffer findITerm X] getNet] [centroid $group]]
      lappend new_leaves $leaf
      foreach inst $group {
        [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
      }
    }
  }
}
# The top copy stands in the middle of its branches, which keeps its
# net short and the branches alike.
if { $eco_root ne "" } {
  $eco_root setLocation {*}[centroid $new_branches]
}
note "new ring_clk buffers: 1 root copy, 1 top, [llength $new_branches] branches, [llength $new_leaves] leaves"
global_connect
if { [llength $new_leaves] > 0 } {
  place_new_cells
}

# ------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------

# Every scan flop on a ring_clk leaf forms the chain, east along the
# lower half of the unit and back west along the upper half, and it
# ends on an output register of the node, which no other clock feeds.
set members {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if { $clock ne "NULL" && [string match *ring_clk* [$clock getName]] } {
    lappend members $inst
  }
}
proc by_axis { insts axis } {
  lsort -command [list apply {{axis a b} {
    expr { [lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis] }
  }} $axis] $insts
}
set rising [by_axis $members 1]
set half   [expr { [llength $rising] / 2 }]
set chain  [concat [by_axis [lrange $rising 0 [expr { $half - 1 }]] 0] \
                   [lreverse [by_axis [lrange $rising $half end] 0]]]
set tail -1
for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
  if { [string match $::env(ECO_SCAN_TAIL) [[lindex $chain $index] getName]] } {
    set tail $index
    break
  }
}
if { $tail < 0 } {
  utl::error FLW 957 "No flop of the chain matches $::env(ECO_SCAN_TAIL)."
}
set last  [lindex $chain $tail]
set chain [concat [lreplace $chain $tail $tail] [list $last]]

foreach inst $chain {
  set scan_in [$inst findITerm SCD]
  if { [$scan_in getNet] ne "NULL" } {
    $scan_in disconnect
  }
}
set previous $head
foreach inst $chain {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $previous
  }
}
set tail_input [$tail_buffer findITerm A]
$tail_input disconnect
$tail_input connect $previous
note "chain $chain_index: [llength $chain] flops, ending on [$last getName]"

# Buffers of the flow left with no load, such as hold buffers of old
# scan links, go too.
set swept 1
set dead 0
while { $swept } {
  set swept 0
  foreach inst [$block getInsts] {
    if { ![is_flow_buffer $inst] && ![is_flow_inverter $inst] } {
      continue
    }
    set output [[flow_output $inst] getNet]
    if { $output eq "NULL" || ([llength [loads_of $output]] == 0 && [llength [$output getBTerms]] == 0) } {
      if { $dead < 20 } {
        puts $::log "  removed [$inst getName] [[$inst getMaster] getName]"
      }
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr dead
      set swept 1
    }
  }
}
note "buffers and inverters left without a load and removed: $dead"

# ------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $start inst $name] || [dict get $start inst $name] ne $now } {
    incr changed_cells
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if { ![dict exists $start net $name] || [dict get $start net $name] ne [lsort $pins] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
note "cells added, swapped or moved: $changed_cells; nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file $reports/ring_eco_congestion.rpt
detailed_route -output_drc $reports/ring_eco_route_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Balance of the new ring_clk subtree
# ------------------------------------------------------------------

# The new subtree is timed on the extracted wiring at the slow corner
# against the middle of the arrivals on 1.0's leaves, which the router
# may have moved. Its buffers are sized one at a time, from the root
# copy down, in three passes, for the least distance of the new flops
# from that middle. The resized cells are placed and routed again, and
# further rounds size on the new wiring.
set tree_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_spef $::env(RESULTS_DIR)/5_3_ring_eco_tree.spef

proc extract_tree { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::tree_spef
  read_spef $::tree_spef
}

# Register clock pins of ring_clk on 1.0's leaves and on new ones
proc ring_pins { } {
  set old {}
  set new {}
  foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [string match clkbuf_eco_* [get_full_name [get_cells -of_objects $driver]]] } {
      lappend new $pin
    } else {
      lappend old $pin
    }
  }
  list $old $new
}
# Arrival (ns) of the rising edge at each pin at the slow corner
proc arrivals { pins } {
  lmap pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    set found [regexp -all -inline {\(ring_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if { [llength $found] != 3 } {
      utl::error FLW 958 "No ring_clk arrival at [get_full_name $pin]."
    }
    expr { ([lindex $found 1] + [lindex $found 2]) / 2.0 }
  }
}
proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}
# Worst distance of the pins from the target, with half the RMS
# distance added, so that a cell that does not move the worst pin is
# still sized for the others
proc tree_error { pins target } {
  set worst 0.0
  set squares 0.0
  foreach value [arrivals $pins] {
    set worst [expr { max($worst, abs($value - $target)) }]
    set squares [expr { $squares + ($value - $target) ** 2 }]
  }
  expr { $worst + 0.5 * sqrt($squares / [llength $pins]) }
}
proc worst_error { pins target } {
  set worst 0.0
  foreach value [arrivals $pins] {
    set worst [expr { max($worst, abs($value - $target)) }]
  }
  return $worst
}
proc tree_note { stage } {
  lassign [ring_pins] old new
  set old_values [arrivals $old]
  set new_values [arrivals $new]
  set all [concat $old_values $new_values]
  note [format "ring_clk %s: 1.0 leaves %.4f ns (%.4f to %.4f), new leaves %.4f ns, all %.4f to %.4f ns" \
          $stage [mean $old_values] [tcl::mathfunc::min {*}$old_values] [tcl::mathfunc::max {*}$old_values] \
          [mean $new_values] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

if { $eco_root ne "" } {
  set tree_cells [concat [list $eco_tap $eco_root] $new_branches $new_leaves]
  extract_tree
  tree_note "at route"
  for { set round 1 } { $round <= 3 } { incr round } {
    lassign [ring_pins] old new
    set old_values [arrivals $old]
    set target [expr { ([tcl::mathfunc::min {*}$old_values] + [tcl::mathfunc::max {*}$old_values]) / 2.0 }]
    set routed [dict create]
    foreach inst $tree_cells {
      dict set routed [$inst getName] [[$inst getMaster] getName]
    }
    for { set pass 0 } { $pass < 3 } { incr pass } {
      foreach inst $tree_cells {
        set name [$inst getName]
        set best [list [tree_error $new $target] [[$inst getMaster] getName]]
        foreach master $tree_masters {
          replace_cell $name $master
          set error [tree_error $new $target]
          if { $error < [lindex $best 0] - 0.0001 } {
            set best [list $error $master]
          }
        }
        replace_cell $name [lindex $best 1]
      }
    }
    set chosen [dict create]
    foreach inst $tree_cells {
      dict set chosen [$inst getName] [[$inst getMaster] getName]
    }
    note [format "ring_clk round %d: target %.4f ns, predicted worst distance %.4f ns" \
            $round $target [worst_error $new $target]]

    # Back to the routed masters, then the sizes go in as an
    # incremental change
    dict for { name master } $routed {
      replace_cell $name $master
    }
    set resized {}
    global_route -start_incremental
    dict for { name master } $chosen {
      if { $master ne [dict get $routed $name] } {
        replace_cell $name $master
        lappend resized [$block findInst $name]
        puts $::log "  $name $master"
      }
    }
    if { [llength $resized] > 0 } {
      set locked {}
      foreach inst [$block getInsts] {
        if { $inst ni $resized && [$inst getPlacementStatus] eq "PLACED" } {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      foreach inst $resized {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    global_route -end_incremental -congestion_report_file $reports/ring_eco_tree_congestion.rpt
    note "ring_clk round $round: buffers resized: [llength $resized]"
    if { [llength $resized] == 0 } {
      break
    }
    detailed_route -output_drc $reports/ring_eco_route_drc.rpt -verbose 1
    extract_tree
    tree_note "after round $round"
  }
}

set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route -output_drc $reports/ring_eco_route_drc.rpt -verbose 1
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO: nets are left unrouted."
}
close $log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
