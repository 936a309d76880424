set stage $::env(VIEWS_STAGE)
set input $stage.odb
source flow/setup.tcl

# with both corners loaded, the fast view would get the slow clock-to-output
if {[llength $corners] != 1} {
  error "views: a timing model is written with one corner loaded, not $corners"
}

# parasitics
if {[scan $stage %d] >= 5} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# the constraints lack set_driving_cell and set_load, which write_timing_model would count into the
# port arcs, and the top level adds its own driver and load to them
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
read_constraints $::env(MODEL_SDC)
set liberty $::env(LIBERTY)
write_timing_model -scene $corners -library_name [file rootname [file tail $liberty]] -cell_name $design $liberty

# the model names the bit ports as escaped (sol_tdata\[0\]), and OpenSTA escapes them again on reading,
# so no port would match the netlist or the LEF: the brackets are written plain
set file [open $liberty]
set text [read $file]
close $file
set file [open $liberty w]
puts -nonewline $file [string map {\\[ [ \\] ]} $text]
close $file

# the view for hold checks at the top level gets the earliest clock-to-output
if {[info exists ::env(CLOCK_TO_OUTPUT)] && $::env(CLOCK_TO_OUTPUT) eq "earliest"} {
  source flow/views_earliest.tcl
}
