# Timing model at one corner

source flow/handoff/corner.tcl

set views_dir $::env(VIEWS)
set constraints $views_dir/sdc/${design_top}_func.sdc
set model_constraints $views_dir/work/${design_top}_func_${view_corner}_model.sdc
set written $views_dir/lib/${design_top}_$view_corner.lib
file mkdir $views_dir/lib $views_dir/work

# Read the routed design from its views
puts "liberty: reading $views_dir/odb/$design_top.odb"
read_db $views_dir/odb/$design_top.odb

# Drop the driving cells from the constraints
# The model would count a port's driving cell into every arc from it, the clock's into every
# clock-to-output and check, so the chip's own drivers are left to the chip.
set source [open $constraints]
set target [open $model_constraints w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
if {$dropped == 0} {
    error "liberty: $constraints sets no driving cell, so it is not the file this script expects"
}
puts "liberty: $dropped driving cells dropped into $model_constraints"

# Read the constraints ahead of the corner's wires
read_sdc $model_constraints
set parasitics $views_dir/spef/${design_top}_$view_corner.spef
puts "liberty: reading $parasitics"
read_spef $parasitics

# Write the model
write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top $written
puts "liberty: wrote $written"
