# Extraction of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

# Read the layout from its DEF
read_lef $tech_lef
foreach lef [concat [cell_lefs $vt_layout] $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and cut resistances
set cuts [set_cut_resistances]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) with $cuts cut layers at the kit's resistance per cut"
