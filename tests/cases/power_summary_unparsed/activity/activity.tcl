set "::so::activity(clk_pix)" {3.09891e+08 0.499698}
set "::so::activity(px_valid)" {4.12435e+06}
set "::so::activity(u_accum.u_map0_hi.u_macro.A_BIST_EN)" {0 0}
set "::so::activity(u_accum.u_map0_hi.u_macro.A_BIST_MEN)" {0 0}
set "::so::activity(u_accum.u_map0_hi.u_macro.A_MEN)" {1.20905e+06 0.0120371}
set "::so::activity(u_accum.u_map0_hi.u_macro.A_REN)" {867793 0.00983606}
set "::so::activity(u_accum.u_map0_hi.u_macro.A_WEN)" {341252 0.00220108}
set "::so::activity(u_linebuf.u_buf0.u_macro.A_BIST_EN)" {0 0}
set "::so::activity(u_linebuf.u_buf0.u_macro.A_BIST_MEN)" {0 0}
set "::so::activity(u_linebuf.u_buf0.u_macro.A_MEN)" {1.37501e+06 0.950134}
set "::so::activity(u_linebuf.u_buf0.u_macro.A_REN)" {1.37501e+06 0.666195}
set "::so::activity(u_linebuf.u_buf0.u_macro.A_WEN)" {1.37567e+06 0.283939}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
