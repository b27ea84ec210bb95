# Procedures of the gate-level edits: queries that check what they find,
# new cells and nets, readers of a register, and cones copied from a
# synthesized netlist

proc glob_quote {pattern} {
    string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern
}

# Cells whose names match PATTERN (* is the only wildcard), exactly COUNT of them
proc eco_cells {pattern count} {
    set found [dict values [dict filter $::eco_names key [glob_quote $pattern]]]
    if {[llength $found] != $count} {
        fail "$pattern matches [llength $found] cells, expected $count"
    }
    return $found
}

# Registers whose names match PATTERN, exactly COUNT of them
proc eco_registers {pattern count} {
    set found [eco_cells $pattern $count]
    foreach inst $found {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            fail "[$inst getName] is not a register"
        }
    }
    return $found
}

proc eco_register {name} {
    lindex [eco_registers $name 1] 0
}

# Net on a cell's pin; the pin must be connected
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Names keep brackets escaped, as the database has them, so that parasitics
# written for a new cell find it again.
proc database_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

proc eco_new_net {name} {
    set name [database_name $name]
    if {[[ord::get_db_block] findNet $name] ne "NULL" || [[ord::get_db_block] findInst $name] ne "NULL"} {
        fail "a net or cell $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

# New cell of MASTER named NAME, with each pin of PINS on its net
set new_cells {}

proc eco_cell {master name pins} {
    set name [database_name $name]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "no cell $master"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} {
        fail "a cell or net $name exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    dict set ::eco_names [string map {\\ ""} $name] $inst
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

# New register, which joins the clock leaf and scan chain nearest to it among
# those of the register LIKE's clock
set new_registers {}

proc eco_register_cell {master name pins like} {
    set inst [eco_cell $master $name $pins]
    lappend ::new_registers [list $inst $like]
    return $inst
}

# New cells CELLS start beside cell ANCHOR, not among their neighbours
set anchored {}

proc eco_anchor {cells anchor} {
    foreach inst $cells {
        dict set ::anchored $inst $anchor
    }
}

# Moves the input pins of FROM to TO, all but those of KEEP (cell/pin names)
proc eco_move_loads {from to {keep {}}} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [string cat [string map {\\ ""} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]]
        if {$name in $keep} continue
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    return $moved
}

# Readers of a register
# A changed register output must reach every reader but the register's own
# hold path (an enable is a mux from its output back to its input) and the
# scan chain. The output tree of buffers and inverters is walked, and each
# reader pin is listed by the polarity that it sees: {inverted PINS true PINS}.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]}
}

proc input_cone {inst} {
    set cone {}
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $cone $driver]} continue
            if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] getType] ne "CORE"} continue
            dict set cone $driver 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $cone
}

proc eco_readers {register} {
    set cone [input_cone $register]
    set readers {inverted {} true {}}
    set queue [list [list [eco_pin_net $register QN] inverted]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        if {[llength [$net getBTerms]]} {
            fail "[$register getName] reaches port [[lindex [$net getBTerms] 0] getName]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set reader [$iterm getInst]
            if {[is_repeater $reader]} {
                set flip [string match INV* [[$reader getMaster] getName]]
                set next [expr {$flip ? ($polarity eq "true" ? "inverted" : "true") : $polarity}]
                lappend queue [list [[$reader findITerm Y] getNet] $next]
            } elseif {[dict exists $cone $reader]} {
                set output [[$reader findITerm Y] getNet]
                foreach load [$output getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && $cell ne $register && ![dict exists $cone $cell]} {
                        fail "[$reader getName] serves both the hold path of [$register getName] and other logic"
                    }
                }
            } else {
                dict lappend readers $polarity $iterm
            }
        }
    }
    return $readers
}

# Net with the complement of NET: the output of an inverter that NET already
# drives, or else of a new inverter that takes the name NAME
proc eco_inverse {net name} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            return [eco_pin_net $inst Y]
        }
    }
    set inverse [eco_new_net $name]
    eco_cell INVx1_ASAP7_75t_R ${name}_inv [list A $net Y $inverse]
    return $inverse
}

# Net of the buffer and inverter tree of ROOT (a port's or a register's net)
# that carries ROOT, or its complement with INVERTED 1, and whose driver lies
# nearest to cell NEAR; a new inverter named NAME makes the polarity where
# the tree lacks it
proc eco_tree_net {root inverted near name} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend found [list [distance $driver $near] $polarity $net]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst] || [$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$polarity ^ [string match INV* [[$inst getMaster] getName]]}]]
            }
        }
    }
    if {![llength $found]} {
        fail "[$root getName] has no driven net"
    }
    foreach entry [lsort -integer -index 0 $found] {
        lassign $entry - polarity net
        if {$polarity == $inverted} {
            return $net
        }
    }
    eco_inverse [lindex [lsort -integer -index 0 $found] 0 2] $name
}

# Net that drives output port PORT, ahead of its buffers
proc eco_port_source {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set net [$bterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver] || [string match INV* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [eco_pin_net $driver A]
    }
}

# Moves the pins PINS onto NET
proc eco_connect {pins net} {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}

# Cones from the synthesized netlist
# The changed RTL's netlist, flattened, gives the logic of new and changed
# registers. Each cone is copied cell for cell, back to the registers and
# ports that it reads, which are found in the database by name. Registers
# go by their names without the cell suffix (such as $_DFF_P_). Those that
# grew from one bit to a vector are given in ALIASES, synthesized name and
# then database name.
proc register_stem {name} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] ""
}

proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set netlist [dict create cells {} drivers {} aliases {} ports {}]
    set outputs {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^input\s+(\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> range high low port]} {
            if {$range eq ""} {
                dict set netlist ports $port 1
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set netlist ports "$port\[$bit\]" 1
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            dict set netlist aliases [string map {\\ "" " " ""} $left] [string map {\\ "" " " ""} $right]
            continue
        }
        if {![regexp {^([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type name body]} continue
        if {$type in {module wire output}} continue
        if {![dict exists $outputs $type]} {
            set master [[ord::get_db] findMaster $type]
            if {$master eq "NULL"} {
                fail "synthesized cell type $type is not in the libraries"
            }
            dict set outputs $type [lmap mterm [$master getMTerms] {
                expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
            }]
        }
        set name [string map {\\ ""} $name]
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set net [string map {\\ "" " " ""} $net]
            if {$net eq ""} continue
            lappend pins $pin $net
            if {$pin in [dict get $outputs $type]} {
                dict set netlist drivers $net [list $name $pin]
            }
        }
        dict set netlist cells $name [list $type $pins]
    }
    return $netlist
}

# A copied cell reuses a cell of the database that has the same function on
# the same input nets, such as an inverter that a register's output already
# has, so that only logic that is new is added.
proc cell_function {master} {
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master ""
}

proc existing_cell {type inputs} {
    if {![dict size $inputs]} {
        return ""
    }
    set function [cell_function $type]
    foreach iterm [[lindex [dict values $inputs] 0] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} continue
        if {[cell_function [[$inst getMaster] getName]] ne $function} continue
        set same 1
        dict for {pin net} $inputs {
            set other [$inst findITerm $pin]
            if {$other eq "NULL" || [$other getNet] ne $net} {
                set same 0
                break
            }
        }
        if {$same} {
            return $inst
        }
    }
    return ""
}

# Register of the database for a register stem of the synthesized netlist
proc database_register {stem} {
    if {[dict exists $::cone(aliases) $stem]} {
        set stem [dict get $::cone(aliases) $stem]
    }
    if {[dict exists $::cone(registers) $stem]} {
        return [dict get $::cone(registers) $stem]
    }
    return ""
}

# Net of the database that carries net NET of the synthesized netlist
proc database_net {net} {
    while {[dict exists $::cone(netlist) aliases $net]} {
        set net [dict get $::cone(netlist) aliases $net]
    }
    if {[dict exists $::cone(netlist) drivers $net]} {
        lassign [dict get $::cone(netlist) drivers $net] driver pin
        lassign [dict get $::cone(netlist) cells $driver] type pins
        if {[cell_function $type] eq "BUF"} {
            return [database_net [dict get $pins A]]
        }
        if {[dict exists $pins CLK]} {
            set inst [database_register [register_stem $driver]]
            if {$inst eq ""} {
                fail "the cone reads $driver, which the database lacks"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [eco_new_net "[string map {$ _} [$inst getName]]_$pin"]
            }
            return [eco_tree_net [$iterm getNet] 0 $::cone(near) ""]
        }
        set iterm [[database_cell $driver] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [eco_new_net "[string map {$ _} [[$iterm getInst] getName]]_$pin"]
        }
        return [$iterm getNet]
    }
    if {[dict exists $::cone(netlist) ports $net]} {
        set bterm [[ord::get_db_block] findBTerm $net]
        if {$bterm eq "NULL"} {
            fail "the cone reads port $net, which the database lacks"
        }
        return [$bterm getNet]
    }
    fail "net $net of the synthesized netlist has no driver"
}

# Cell of the database for a logic cell of the synthesized netlist
proc database_cell {name} {
    if {[dict exists $::cone(cells) $name]} {
        return [dict get $::cone(cells) $name]
    }
    lassign [dict get $::cone(netlist) cells $name] type pins
    set master [[ord::get_db] findMaster $type]
    set inputs {}
    foreach {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
            dict set inputs $pin [database_net $net]
        }
    }
    set inst [existing_cell $type $inputs]
    if {$inst eq ""} {
        set scope [string range $name 0 [string last / $name]]
        set tail [string trim [string range $name [string length $scope] end] _]
        set inst [eco_cell $type $scope$::cone(prefix)_$tail $inputs]
        incr ::cone(copied)
    } else {
        incr ::cone(reused)
    }
    dict set ::cone(cells) $name $inst
    return $inst
}

proc eco_copy_cones {file prefix targets {aliases {}}} {
    set netlist [read_netlist $file]
    array set ::cone [list netlist $netlist prefix $prefix aliases $aliases registers {} cells {} copied 0 reused 0]

    # Registers of the database by name, and of the netlist by clock net
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
            dict set ::cone(registers) [register_stem [$inst getName]] $inst
        }
    }
    set clocked {}
    set synthesized {}
    dict for {name cell} [dict get $netlist cells] {
        lassign $cell type pins
        if {[dict exists $pins CLK]} {
            dict lappend clocked [dict get $pins CLK] $name
            dict set synthesized [register_stem $name] $name
        }
    }
    set targets [lmap stem $targets {
        if {![dict exists $synthesized $stem]} {
            fail "no register $stem in $file"
        }
        dict get $synthesized $stem
    }]

    # New registers first, since cones may read them. Each takes as its model
    # the register of its clock whose name shares the longest start with its
    # own, such as the other bit of the same vector, and its cone reads the
    # nets of the register trees nearest to that model.
    set created 0
    set models {}
    foreach target $targets {
        lassign [dict get $netlist cells $target] type pins
        if {[database_register [register_stem $target]] ne ""} continue
        if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $type -> flavour]} {
            fail "$target is a $type, not a plain register"
        }
        set like ""
        set shared -1
        foreach other [dict get $clocked [dict get $pins CLK]] {
            set inst [database_register [register_stem $other]]
            set length 0
            while {$length < [string length $target] && [string index $target $length] eq [string index $other $length]} {
                incr length
            }
            if {$inst ne "" && $length > $shared} {
                set like $inst
                set shared $length
            }
        }
        if {$like eq ""} {
            fail "no register of the database shares the clock of $target"
        }
        set inst [eco_register_cell SDFHx1_ASAP7_75t_$flavour $target \
            [list QN [eco_new_net "[string map {$ _} $target]_QN"]] $like]
        dict set ::cone(registers) [register_stem $target] $inst
        dict set models $inst $like
        incr created
    }

    # Cones, then the register inputs onto them
    set inputs {}
    foreach target $targets {
        lassign [dict get $netlist cells $target] type pins
        set register [database_register [register_stem $target]]
        set ::cone(near) [expr {[dict exists $models $register] ? [dict get $models $register] : $register}]
        dict set inputs $target [database_net [dict get $pins D]]
    }
    dict for {target net} $inputs {
        set iterm [[database_register [register_stem $target]] findITerm D]
        $iterm disconnect
        $iterm connect $net
    }
    puts "ECO: cones of [llength $targets] registers from the synthesized netlist: $::cone(copied) cells\
        copied, $::cone(reused) found in the database, $created new registers"
}

set removed_cells {}

proc eco_remove_cell {inst} {
    set ::new_cells [lsearch -all -inline -not -exact $::new_cells $inst]
    lappend ::removed_cells [$inst getName]
    dict unset ::eco_names [string map {\\ ""} [$inst getName]]
    odb::dbInst_destroy $inst
}
