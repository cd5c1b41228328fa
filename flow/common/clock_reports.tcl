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

# Input loads of a net
proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The buffer that drives a clock net, or an error for an SRAM that can go no higher
proc clock_driver {net sram lead} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[$drivers getInst] getMaster] getName]]} {
        error [format "clocks: %s leads its read registers by %.3f ns at the root of the tree" [$sram getName] $lead]
    }
    return [$drivers getInst]
}

# The nearest net up the tree from this one that drives fewer than eight pins, the
# fanout limit of clock nets too
proc clock_net_with_room {net sram lead} {
    while {[llength [net_loads $net]] >= 8} {
        set net [[[clock_driver $net $sram $lead] findITerm A] getNet]
    }
    return $net
}

# Remove a clock buffer and its net once the net drives nothing
proc remove_idle_clock_buffer {buffer} {
    set net [[$buffer findITerm X] getNet]
    if {[llength [net_loads $net]]} return
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Give each SRAM that does not lead its read registers by the margin at every corner a
# clock buffer of its own in front of its clock pin, fed from the net above its leaf, and
# move that buffer's input up the tree a level at a time until the SRAM leads
proc clock_srams_ahead {margin scenes buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set count 0
    foreach sram $srams {
        set clock [$sram findITerm A_CLK]
        set own ""
        while {[set lead [sram_read_margin $sram $scenes]] < $margin} {
            if {$own eq ""} {
                set leaf [clock_driver [$clock getNet] $sram $lead]
                set feed [clock_net_with_room [[$leaf findITerm A] getNet] $sram $lead]
                set own [odb::dbInst_create $block $master "clkbuf_sram_$count"]
                set net [odb::dbNet_create $block "clknet_sram_$count"]
                incr count

                # Stand the buffer in the rows in front of the pin
                set pin [$clock getBBox]
                set box [$sram getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMin] - [dbu 7.56]}]
                } else {
                    set y [expr {[$box yMax] + [dbu 3.78]}]
                }
                $own setLocation $x $y
                $own setPlacementStatus PLACED

                $clock disconnect
                $clock connect $net
                [$own findITerm X] connect $net
                [$own findITerm A] connect $feed
                remove_idle_clock_buffer $leaf
                set step "a buffer of its own on [$feed getName]"
            } else {
                set feed [[$own findITerm A] getNet]
                set upper [clock_driver $feed $sram $lead]
                set higher [clock_net_with_room [[$upper findITerm A] getNet] $sram $lead]
                [$own findITerm A] disconnect
                [$own findITerm A] connect $higher
                remove_idle_clock_buffer $upper
                set step "its buffer moved up to [$higher getName]"
            }
            puts [format "clocks: %s led by %.3f ns, now has %s" [$sram getName] $lead $step]
            estimate_parasitics -placement
        }
    }
}
