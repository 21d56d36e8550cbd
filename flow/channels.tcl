# ------------------------------------------------------------------
# channels.tcl
# Channels between the SRAMs opened to cells
# ------------------------------------------------------------------

set block [ord::get_db_block]

# The macro placer soft-blocks a wide band round every fixed macro,
# which would keep the bank address and capture registers away from
# the bank pins. Only the halos stay. Global routing after placement
# showed no crowded channel, so none is blocked here.
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] ne "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Channels: $removed soft blockages of the macro placer removed."
