# ------------------------------------------------------------------
# unlisted_spare.tcl
# One more spare gate wired, missing from the table
# ------------------------------------------------------------------

set block [ord::get_db_block]

# A NAND2 at the west end, far from the scheduler's intake, so that no
# patch picks it. The case stops on a gate that is already in use,
# since the check would then fail for another reason.
set spare [$block findInst spare_c00_r00_nand2_1]
if { $spare eq "NULL" } {
  error "no spare gate spare_c00_r00_nand2_1"
}
set output [$spare findITerm Y]
if { [$output getNet] ne "NULL" } {
  error "spare_c00_r00_nand2_1 is in use already"
}

# Output put on a net of its own
set net [odb::dbNet_create $block unlisted_spare_output]
$output connect $net
