# ----------------------------------------------------------------------------
# views_parasitics.tcl : extraction of the final layout from its DEF
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_LEFS   technology, cell, pad, bond pad and SRAM abstracts
#   VIEW_DEF    final DEF
#   VIEW_RULES  extraction rules of the kit
#   VIEW_SPEF   parasitics written here
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The kit's rules hold one model, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
