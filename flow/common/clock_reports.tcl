# Clock arrival reports

# Late rising arrival of the clock at a pin, in ns, at one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock arrival: no rising edge at [get_full_name $pin]"
    }
    return $late
}

# Each SRAM's clock arrival against the earliest register that captures its outputs.
# Returns the least margin, register arrival less SRAM arrival, over all SRAMs.
proc report_sram_clocks {scene} {
    set least 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set sram [clock_arrival [get_pins $name/A_CLK] $scene]
        set registers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                    lappend registers [clock_arrival [get_pins [[$load getInst] getName]/CLK] $scene]
                }
            }
        }
        if {![llength $registers]} continue
        set first [tcl::mathfunc::min {*}$registers]
        set last [tcl::mathfunc::max {*}$registers]
        set least [expr {min($least, $first - $sram)}]
        puts [format "clocks: %-34s %s sram %.3f, %d read registers %.3f to %.3f, margin %.3f ns" \
            $name $scene $sram [llength $registers] $first $last [expr {$first - $sram}]]
    }
    return $least
}

# Least margin of an SRAM over the corners: its earliest read register's arrival less its own
proc sram_read_margin {inst scenes} {
    set least 1e9
    foreach scene $scenes {
        set sram [clock_arrival [get_pins [$inst getName]/A_CLK] $scene]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                    set register [clock_arrival [get_pins [[$load getInst] getName]/CLK] $scene]
                    set least [expr {min($least, $register - $sram)}]
                }
            }
        }
    }
    return $least
}

# Move each SRAM's clock pin up its branch of the tree, a buffer at a time, until it
# leads its read registers by the margin at every corner. A net takes the pin only while
# it drives fewer than eight pins, the fanout limit of clock nets too.
proc clock_srams_ahead {margin scenes} {
    set srams [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $srams {
        set clock [$inst findITerm A_CLK]
        while {[set lead [sram_read_margin $inst $scenes]] < $margin} {
            set net [$clock getNet]
            set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $driver] != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                error "clocks: [$inst getName] leads its read registers by [format %.3f $lead] ns at the root of the tree"
            }
            set buffer [$driver getInst]
            set parent [[$buffer findITerm A] getNet]
            set loads [llength [lmap iterm [$parent getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
            if {$loads >= 8} {
                error "clocks: [$inst getName] leads by [format %.3f $lead] ns, and [$parent getName] has no room for its clock pin"
            }
            puts [format "clocks: %s moved from %s to %s, where it led by %.3f ns" \
                [$inst getName] [$net getName] [$parent getName] $lead]
            $clock disconnect
            $clock connect $parent
            if {![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            estimate_parasitics -placement
        }
    }
}
