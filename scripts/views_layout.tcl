# ----------------------------------------------------------------------------
# views_layout.tcl : abstract, netlist and parasitics of the final layout
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_DB    final database
#   VIEW_DIR   views written here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DB)

# Abstract
write_abstract_lef -bloat_occupied_layers $view_dir/cm_chip.lef

# Netlist without fill, decap, antenna cells, pad spacers and bond pads
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[lsearch -exact {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER} [$master getType]] >= 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/cm_chip.v

# Parasitics, with the kit's only extraction model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/cm_chip.spef
