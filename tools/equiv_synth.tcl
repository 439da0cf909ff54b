lassign $argv rtl_list sdc_file netlist area_report stages_dir

# the synthesis script itself runs unchanged; only its synthesize call gains -stages
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages_dir {*}$args
}

set argv [list $rtl_list $sdc_file $netlist $area_report]
source [file join [file dirname [info script]] synth.tcl]
