# Stand-alone constraints

# Load both corners
# The port budgets then count from the register nearest the mean clock arrival at both, as in
# the flow's own sessions.
source flow/closing.tcl
source flow/corners.tcl

set views_dir $::env(VIEWS)
set mode $::env(MODE)
set written $views_dir/sdc/${design_top}_$mode.sdc
file mkdir $views_dir/sdc

# Read the routed design and each corner's wires from their views
puts "sdc: reading $views_dir/odb/$design_top.odb"
read_db $views_dir/odb/$design_top.odb
read_spef -corner slow $views_dir/spef/${design_top}_ss.spef
read_spef -corner fast $views_dir/spef/${design_top}_ff.spef

# Read the constraints with the tree in place
puts "sdc: reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write them with every port budget resolved
write_sdc -digits 6 $written

# Drop the library name from the driving cells
# The session's slow library would otherwise bind them at every corner, and the file would
# not read at tt or ff.
set stream [open $written]
set text [read $stream]
close $stream
set unbound [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set stream [open $written w]
puts -nonewline $stream $text
close $stream
puts "sdc: $unbound driving cells unbound from their library"

# Refuse a file that still sources another
if {[regexp -line {^\s*source\M} $text line]} {
    error "sdc: $written still sources a file: $line"
}
puts "sdc: wrote $written"
