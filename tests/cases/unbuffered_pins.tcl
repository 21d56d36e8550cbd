# ------------------------------------------------------------------
# unbuffered_pins.tcl
# Layout edits that the pin buffer check must reject
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Buffer that a pin meets
proc pin_buffer { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { [llength [$net getITerms]] != 1 } {
    error "pin $name meets [llength [$net getITerms]] cell pins"
  }
  return [[lindex [$net getITerms] 0] getInst]
}

# scan_en's buffer taken out, so the pin drives the buffer tree behind
# it straight
set buffer [pin_buffer scan_en]
set pin_net [[$buffer findITerm A] getNet]
set load_net [[$buffer findITerm X] getNet]
set moved 0
foreach iterm [$load_net getITerms] {
  if { [$iterm getInst] ne $buffer } {
    $iterm disconnect
    $iterm connect $pin_net
    incr moved
  }
}
odb::dbInst_destroy $buffer
puts "Unbuffered pins case: scan_en drives $moved loads"

# beam_ready's buffer moved 200 um into the core
set buffer [pin_buffer beam_ready]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr { $y - 200 * [$block getDbUnitsPerMicron] }]
puts "Unbuffered pins case: beam_ready's buffer moved"
