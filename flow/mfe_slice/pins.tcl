# Slice pin placement

source flow/common/session.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_bottom [microns [$die yMin]]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]

# Pins by edge
set edges {
    west  {clk_pix rst_n slice_id* px_* thr_* win_* cnt_* bist_* scan_en test_mode scan_in*}
    east  {flg_* mv_* scan_out*}
    north {nb_n_*}
    south {nb_s_*}
}
set pins [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    dict for {side patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    if {$edge eq ""} { error "pins: port $name has no edge" }
    dict lappend pins $edge $name
}
dict for {side names} $pins { puts "pins: [llength $names] on the $side edge" }

# Macro spans along each edge, and the channel west of the east column
set west_spans {}
set east_spans {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$box xMax]
    set span [format "%.2f-%.2f" [expr {max($die_bottom, [microns [$box yMin]] - 5)}] \
        [expr {min($die_top, [microns [$box yMax]] + 5)}]]
    if {[$box xMin] <= $core_left + [dbu 10]} { lappend west_spans $span }
    if {[$box xMax] >= $core_right - [dbu 10]} { lappend east_spans $span }
}
set lefts [lsort -integer [dict keys $columns]]
if {[llength $lefts] != 3} { error "pins: macros stand in [llength $lefts] columns, not 3" }
set channel_left [microns [tcl::mathfunc::max {*}[dict get $columns [lindex $lefts 1]]]]
set channel_right [microns [lindex $lefts 2]]

# Border links cross the channels between slices straight, so each north pin has the x
# of the south pin that it meets: nb_n_out[i] over nb_s_in[i], nb_n_in[i] over nb_s_out[i]
set links [llength [dict get $pins north]]
set pitch [expr {min(2.88, floor(($channel_right - $channel_left) / ($links + 2) / 0.48) * 0.48)}]
set x [expr {round(($channel_left + $channel_right - ($links - 1) * $pitch) / 2 / 0.48) * 0.48}]
for {set bit 0} {$bit < $links / 2} {incr bit} {
    foreach {north south} [list nb_n_out nb_s_in nb_n_in nb_s_out] {
        place_pin -pin_name "$north\[$bit\]" -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
        place_pin -pin_name "$south\[$bit\]" -layer Metal2 -location [list $x $die_bottom] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
puts [format "pins: %d border links at a pitch of %.2f um between x %.2f and %.2f" \
    $links $pitch $channel_left $channel_right]

# West and east pins beside the macros
set_io_pin_constraint -pin_names [dict get $pins west] -region left:*
set_io_pin_constraint -pin_names [dict get $pins east] -region right:*
set excluded {-exclude top:* -exclude bottom:*}
foreach span $west_spans { lappend excluded -exclude left:$span }
foreach span $east_spans { lappend excluded -exclude right:$span }
place_pins -hor_layers Metal3 -ver_layers Metal2 {*}$excluded

# The pins stand where the floorplan of the RTL freeze put them, and the two changes below
# come after them, so that they keep their places.

# Move the middle macro of the east column 25.44 um off the east edge. Its two channels
# share clock and write-data nets, and routes between them that had only the west side
# went round a macro width. The distance puts the macro's west edge on a line of the
# 7.2 um global routing grid: a corner inside a grid cell left that cell too few tracks.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_map1_lo* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x - [dbu 25.44]}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "pins: %s moved to %.2f %.2f, 25.44 um off the east edge" [$inst getName] [microns $x] [microns $y]]
}

# Cut the rows nine sites and a row clear of the macros; the channel east of the moved
# macro is left with no rows, so it carries routes alone. The SRAMs' wells and buried
# layer reach their side edges, and the kit's well rules (NW.b1, NBL.c, NBL.d) want up to
# 3.2 um of p-well to the cells' n-wells, which overhang the cells by 0.24 um.
cut_rows -halo_width_x 4.32 -halo_width_y 3.78

save_stage
