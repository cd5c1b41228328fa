# Slice macro placement

source flow/common/session.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set site_width 0.48
set row_height 3.78

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macros: [llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Seven macros in three columns. The line buffers face the lane band with their pins
# (bottom edge in R0, top edge in MX); u_buf2 faces the central band beside the lanes.
# The maps take the other slots, with one in the middle of the east column.
set line_buffer RM_IHPSG13_1P_64x64_c2_bm_bist
set map RM_IHPSG13_1P_256x64_c2_bm_bist
set slots [list \
    $line_buffer *u_buf0*    west   north  R0 \
    $line_buffer *u_buf1*    west   south  MX \
    $line_buffer *u_buf2*    middle north  R0 \
    $map         *u_map0_lo* middle south  MX \
    $map         *u_map0_hi* east   north  R0 \
    $map         *u_map1_lo* east   middle R0 \
    $map         *u_map1_hi* east   south  MX]

foreach {master pattern column row orientation} $slots {
    set inst [find_macro $master $pattern]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    switch $column {
        west   { set x $core_left }
        middle { set x [expr {$core_left + [snap [expr {($core_right - $core_left - $width) / 2}] $site_width]}] }
        east   { set x [expr {$core_right - [snap_up $width $site_width]}] }
    }
    switch $row {
        north  { set y [expr {$core_top - [snap_up $height $row_height]}] }
        middle { set y [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $height) / 2}] $row_height]}] }
        south  { set y $core_bottom }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s %-6s %-6s %s at %.2f %.2f" [$inst getName] $column $row $orientation $x $y]
}

# Keep rows one site and one row clear of the macros
cut_rows -halo_width_x $site_width -halo_width_y $row_height

save_stage
