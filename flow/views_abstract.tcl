# ABSTRACT
read_db $::env(VIEWS_ODB)
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# ORIGIN NOTE
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts $file "# $::env(DESIGN_NAME) abstract, written by make views (flow/views_abstract.tcl) from the routed database."
puts -nonewline $file $text
close $file
