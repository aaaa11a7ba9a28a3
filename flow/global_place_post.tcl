# placement regions dissolved
# The cores' regions keep each core's cells in its half during global
# placement. The place and route tool keeps every cell outside a region's
# group out of the region as well, so that repair, reset tree, scan enable
# and clock tree buffers all went to the strip between the halves, up to a
# millimetre from their loads. Once the cores' cells are placed the regions
# have done their work, and they go before any buffer is added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM capture registers against the macros' pins, then the chains by
# location, so that the chains follow the registers' final places.
source $::env(PROJECT_DIR)/flow/sram_capture.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
