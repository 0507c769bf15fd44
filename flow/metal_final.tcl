# ============================================================================
# metal_final.tcl    Database of the spliced metal-only layout
# ============================================================================

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
write_db $::env(METAL_ODB)
