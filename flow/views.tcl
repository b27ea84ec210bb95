# Timing view, parasitics and abstract of the routed block, for one corner
# Environment: VIEW_DIR, VIEW_CORNER, VIEW_SDC, and CORNERS naming that corner alone.
# Optional: VIEW_ODB (default the flow's 6_final.odb), VIEW_KEEPOUT=open,
# and VIEW_STEP=ports with VIEW_REPORT for the port margins of one mode.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(VIEW_ODB)]} {
    read_db $::env(VIEW_ODB)
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(VIEW_CORNER)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "views"}]

# Port margins
# A session of its own, on the parasitics that the views step wrote, with the
# mode's whole constraints (driving cells included), as sign-off times them.
# The parasitics are read again after the constraints, because an output load
# set after the first read is not timed until then.
if {$step eq "ports"} {
    read_spef $::env(VIEW_DIR)/pcu_$corner.spef
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_DIR)/pcu_$corner.spef

    set groups {
        fill_in     in  {fill_valid fill_last fill_data[*]}
        fill_ready  out {fill_ready}
        splat_out   out {splat_valid splat_data[*]}
        splat_ready in  {splat_ready}
        axi_in      in  {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                         s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
        axi_out     out {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                         s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
        irq         out {irq}
        scan_in     in  {scan_in[*]}
        scan_out    out {scan_out[*]}
        resets      in  {core_rst_n axi_rst_n}
    }
    proc write_margins {path groups corner} {
        set report [open $path w]
        puts $report "# mode corner group setup_ps hold_ps worst_setup_port worst_hold_port"
        foreach {group direction patterns} $groups {
            set ports [get_ports $patterns]
            set side [expr {$direction eq "in" ? "-from" : "-to"}]
            set row [list $::env(VIEW_MODE) $corner $group]
            set names {}
            foreach delay {max min} {
                set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
                if {[llength $paths]} {
                    set path [lindex $paths 0]
                    lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
                    set pin [expr {$direction eq "in" ? [$path startpoint] : [$path endpoint]}]
                    lappend names [get_full_name $pin]
                } else {
                    lappend row -
                    lappend names -
                }
            }
            puts $report [join [concat $row $names] "\t"]
        }
        if {[info commands mean_clock_arrival] ne ""} {
            foreach clock {core_clk axi_clk} {
                puts $report [format "# mean clock arrival %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
            }
        }
        close $report
    }
    write_margins $::env(VIEW_REPORT) $groups $corner

    # The same margins without the credit for the clock path that a port's
    # register shares with the reference pin, which differs from one
    # reference pin to another
    if {[info exists ::env(VIEW_REPORT_NO_CRPR)]} {
        set ::sta_crpr_enabled 0
        write_margins $::env(VIEW_REPORT_NO_CRPR) $groups $corner
    }
    exit
}

# Hand-off constraints of one mode
# The working constraints take their port budgets from the layout's mean
# clock arrival through sign-off's helper. Here they are read with both
# corners' parasitics loaded, as the flow reads them, and written again
# with the register clock pin that each budget was given, and with every
# variable replaced by its value, so that the file reads in any timer.
if {$step eq "sdc"} {
    foreach loaded [sta::corners] {
        read_spef -corner [$loaded name] $::env(VIEW_DIR)/pcu_[$loaded name].spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # Midway between the early and late rising arrival at a clock pin
    proc pin_latency {pin clock corner} {
        with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $report -> early late]} {
            error "hand-off constraints: no rising arrival of $clock at [get_full_name $pin]"
        }
        expr {($early + $late) / 2}
    }

    # Arithmetic of the constraints' own values, such as a period set once,
    # written out as numbers
    proc plain_numbers {text} {
        while {[regexp {\[expr \{([^][{}$]*)\}\]} $text whole expression]} {
            set text [string map [list $whole [expr $expression]] $text]
        }
        while {[regexp {\[list ([^][{}$]*)\]} $text whole items]} {
            set text [string map [list $whole "{$items}"] $text]
        }
        return $text
    }

    set values {}
    set notes {}
    set output {}
    set command ""
    set file [open $::env(VIEW_SDC)]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        append command $line "\n"
        if {![info complete $command]} continue
        set text [string trimright $command "\n"]
        set command ""

        if {[regexp {^source } $text]} {
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
            set words [at_mean_arrival $clock]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                error "hand-off constraints: no reference pin for $clock, the clock has no tree"
            }
            set pin [get_full_name [lindex $words 3]]
            dict set values $name "-clock $clock -reference_pin \[get_pins \{$pin\}\]"
            lappend notes "# $clock budgets count from the clock pin of $pin,"
            set latencies {}
            foreach loaded [sta::corners] {
                lappend latencies [format "%s %.1f ps (mean %.1f ps)" [$loaded name] \
                    [pin_latency [lindex $words 3] $clock [$loaded name]] [mean_clock_arrival $clock [$loaded name]]]
            }
            lappend notes "# whose clock latency is [join $latencies {, }]."
            continue
        }
        dict for {name value} $values {
            set replacement [string map {\\ \\\\ & \\&} $value]
            regsub -all "\\{\\*\\}\\\$$name\\M|\\\$$name\\M" $text $replacement text
        }
        set text [plain_numbers $text]
        if {[regexp {^set (\w+) (.*)$} $text -> name value]} {
            dict set values $name $value
            continue
        }
        set bare $text
        while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
        if {[regexp {\$[A-Za-z_:]} $bare]} {
            error "hand-off constraints: a variable is left in: $text"
        }
        lappend output $text
    }

    set kept {}
    foreach text $output {
        if {$text eq "" && [lindex $kept end] eq ""} continue
        lappend kept $text
    }
    set output $kept
    set title [lindex $output 0]
    set header [list $title "" \
        "# Written by make handoff from the working constraints on the routed layout" \
        "# of revision $::env(VIEW_REVISION). Port budgets are resolved for this layout:" \
        {*}$notes]
    set file [open $::env(VIEW_OUTPUT) w]
    puts $file [join [concat $header [lrange $output 1 end]] "\n"]
    close $file
    exit
}

# Parasitics
# The platform has one set of extraction rules, so both corners' files come
# from the same rules.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/pcu_$corner.spef
read_spef $::env(VIEW_DIR)/pcu_$corner.spef

# Timing model
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name pcu_$corner $::env(VIEW_DIR)/pcu_$corner.lib

# Abstract
if {$corner ne "slow"} {
    exit
}
set lef $::env(VIEW_DIR)/pcu.lef
write_abstract_lef -bloat_occupied_layers $lef
if {![info exists ::env(VIEW_KEEPOUT)] || $::env(VIEW_KEEPOUT) ne "open"} {
    exit
}

# Keep-out in the abstract
# The bloated abstract covers the whole outline on every layer, but the top
# places the thermal monitor in the keep-out. Its routing blockages on M1 to
# M7 are opened out to the die's north and east edges, on those layers and
# on the threshold-voltage layers, which hold no cell there. A supply strap
# that ends just inside the opening lifts the opening's edge over it; any
# other shape there stops the view.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set opening {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {![regexp {^M[1-7]$} $layer]} continue
    dict set opening $layer [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]]
}
if {[dict size $opening] != 7} {
    error "keep-out: routing blockages found on [dict keys $opening], not on M1 to M7"
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Supply straps and their vias
set edge_allowance [$block getDefUnits]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layers [via_layers $via]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            set shape [box_of $sbox]
            foreach layer $layers {
                if {![dict exists $opening $layer]} continue
                set area [dict get $opening $layer]
                if {![overlaps $shape $area]} continue
                if {[lindex $shape 3] > [lindex $area 1] + $edge_allowance} {
                    error "keep-out: [$net getName] has $layer at $shape inside it"
                }
                lset area 1 [lindex $shape 3]
                dict set opening $layer $area
            }
        }
    }
}

# Signal wires, cells and pins
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach area [dict values $opening] {
        if {[overlaps [box_of [$wire getBBox]] $area]} { set hit 1 }
    }
    if {!$hit} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [via_layers $via]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {[dict exists $opening $layer] && [overlaps [box_of $shape] [dict get $opening $layer]]} {
                error "keep-out: [$net getName] has a wire on $layer in it"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] [dict get $opening M1]]} {
        error "keep-out: [$inst getName] lies in it"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[dict exists $opening $layer] && [overlaps [box_of $box] [dict get $opening $layer]]} {
                error "keep-out: pin [$bterm getName] lies in it"
            }
        }
    }
}

# Rewrite each opened layer's obstruction as the outline less the opening
proc microns {value} {
    upvar units units
    format %.3f [expr {double($value) / $units}]
}
set vt_area [dict get $opening M1]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set result {}
set layer ""
foreach line $lines {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
        set layer $name
    } elseif {[regexp {^(\s+)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent right top]
              && $right == $width && $top == $height} {
        if {[dict exists $opening $layer]} {
            set area [dict get $opening $layer]
        } elseif {[regexp {VT[NP]$} $layer]} {
            set area $vt_area
        } else {
            lappend result $line
            continue
        }
        lassign $area x0 y0
        lappend result "${indent}RECT  0 0 $width [microns $y0] ;"
        lappend result "${indent}RECT  0 [microns $y0] [microns $x0] $height ;"
        continue
    }
    lappend result $line
}
set file [open $lef w]
puts -nonewline $file [join $result "\n"]
close $file
dict for {layer area} $opening {
    puts "Keep-out opened on $layer: [lmap value $area {microns $value}]"
}
