# mfe_top stage session at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source flow/common/stage.tcl
source $::env(PNR_HOOKS)

# Read the kit's and the slice's views at each corner
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner [file join $::env(SLICE_VIEWS) mfe_slice_$corner.lib]
}
read_db $::env(STAGE_INPUT)

# Port budgets count from the tree's mean arrival once it is built (::clock_tree_built)
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
layout_estimate_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set_dont_use $dont_use_cells

# Table SRAMs, found by master
proc table_srams {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $::table_master_name ? $inst : [continue]}
    }
}

# Least margin, over the corners, by which each table SRAM's clock leads the registers that
# capture its outputs
proc report_table_clocks {} {
    set least 1e9
    foreach inst [table_srams] {
        set margin [sram_read_margin $inst {slow fast}]
        puts [format "clocks: %s leads its read registers by %.3f ns" [$inst getName] $margin]
        set least [expr {min($least, $margin)}]
    }
    return $least
}
