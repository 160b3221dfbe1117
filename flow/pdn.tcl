# Power grid

source flow/settings.tcl
source flow/views.tcl

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin, cells and macros alike
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid with its supply pins on met5
# The met5 straps run the full width of the block, because the chip's grid continues
# them on both sides and feeds them there.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join each SRAM's met4 supply ring to the met5 straps above it
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells [join $sram_masters |] \
    -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check that every shape and supply pin is joined
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $build_dir/reports/2_pdn_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# List the feed points, where the chip's grid meets each met5 strap at the block's west and east edges
# Short straps that the grid adds over macro channels reach neither edge and get no feed.
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set feeds [open $build_dir/reports/2_pdn_feeds.rpt w]
foreach net {VPWR VGND} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5" && [$wire xMin] <= [$die xMin] && [$wire xMax] >= [$die xMax]} {
                set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $scale}]
                puts $feeds [format "%s met5 %.2f %.2f" $net [expr {[$wire xMin] / $scale + 1.0}] $y]
                puts $feeds [format "%s met5 %.2f %.2f" $net [expr {[$wire xMax] / $scale - 1.0}] $y]
                incr count
            }
        }
    }
    puts "pdn: $net has $count met5 straps"
}
close $feeds

write_db $build_dir/2_pdn.odb
