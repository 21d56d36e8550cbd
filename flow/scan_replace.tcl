# ------------------------------------------------------------------
# scan_replace.tcl
# Every flip-flop swapped for its mux-D scan twin
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "The block has no scan_en net."
}

# The twin has the same pins plus SCD and SCE, so the cell is made
# anew under the old name. SCE goes to scan_en, and SCD stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "No scan twin for [$master getName]."
  }

  set name  [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } $links {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_df* [[$inst getMaster] getName]] } {
    incr plain
  }
}
puts "Scan: $swapped flops swapped for scan flops, $plain plain flops left."
if { $plain > 0 } {
  utl::error FLW 912 "$plain flops have no scan twin."
}
