# ----------------------------------------------------------------------------
# extract.tcl : parasitics of the final layout for timing
# ----------------------------------------------------------------------------

# Inputs from the environment
#   EXTRACT_LEFS   technology LEF first, then the cell and macro LEFs
#   EXTRACT_DEF    final layout
#   EXTRACT_RULES  extraction rules of the kit
#   EXTRACT_SPEF   parasitics written here
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "extract: $name is not set."
    exit 1
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the technology LEF, in ohms a cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
