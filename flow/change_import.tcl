# Release 1.2: the spliced DEF read back into a database

source flow/common.tcl
set change_dir $::env(CHANGE_DIR)
read_kit
read_def $change_dir/9_3_splice.def
set block [ord::get_db_block]

# The spliced layout must hold the patch's cells and nets
set patch [odb::dbDatabase_create]
odb::read_db $patch $change_dir/9_1_patch.odb
set patch_block [[$patch getChip] getBlock]
foreach {label count patch_count} [list \
  cells [llength [$block getInsts]] [llength [$patch_block getInsts]] \
  nets [llength [$block getNets]] [llength [$patch_block getNets]]] {
  if {$count != $patch_count} {
    error "change_import: $count $label, the patch has $patch_count"
  }
}
foreach inst [$patch_block getInsts] {
  set copy [$block findInst [$inst getName]]
  if {$copy eq "NULL" || [$copy getLocation] ne [$inst getLocation] ||
      [[$copy getMaster] getName] ne [[$inst getMaster] getName] ||
      [$copy getOrient] ne [$inst getOrient]} {
    error "change_import: [$inst getName] differs from the patch"
  }
}

# Tie cells and spares stay as the patch left them
foreach inst [$patch_block getInsts] {
  if {[$inst isDoNotTouch]} {
    [$block findInst [$inst getName]] setDoNotTouch true
  }
}
foreach net [$patch_block getNets] {
  if {[$net isDoNotTouch]} {
    [$block findNet [$net getName]] setDoNotTouch true
  }
}
stage_done $change_dir/9_3_splice.odb
