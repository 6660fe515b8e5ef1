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

# Stamp the parasitics with the commit's time
# The writer puts the wall-clock time into the *DATE line, so two extractions
# of one layout would differ. The line is rewritten from SOURCE_DATE_EPOCH,
# which the Makefile sets from the commit, in the writer's own format in UTC.
set spef $::env(EXTRACT_SPEF)
if {[info exists ::env(SOURCE_DATE_EPOCH)]} {
  set stamp [clock format $::env(SOURCE_DATE_EPOCH) -format {%H:%M:%S %A %B %d, %Y} -gmt 1]
  set input [open $spef r]
  set output [open $spef.stamped w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set dated 0
  while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line "*DATE \"$stamp\""
      set dated 1
    }
    puts $output $line
    if {$dated || [string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$dated} {
    file delete $spef.stamped
    error "extract: $spef has no *DATE line in its header"
  }
  file rename -force $spef.stamped $spef
  puts "extract: dated $spef $stamp UTC"
} else {
  puts "extract: $spef keeps the writer's date, since SOURCE_DATE_EPOCH is not set"
}
