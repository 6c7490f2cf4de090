# ------------------------------------------------------------------
#  pin_list.tcl    pad ring pin list of jbe_chip
# ------------------------------------------------------------------

read_db $::env(PIN_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------
#  Pad pin figures from Liberty
# ------------------------------------------------------------------

# OpenSTA keeps neither drive_current nor a pad's own pin capacitance
# where a script can read it, so the pad pin of each pad cell is read
# from the Liberty text.
set liberty [open $::env(PIN_LIBERTY)]
set text [read $liberty]
close $liberty

set figures [dict create]
foreach cell_text [lrange [split [string map {"cell (" \x01} $text] \x01] 1 end] {
    if {![regexp {^(\w+)\)} $cell_text -> cell]} {
        continue
    }
    set start [string first "pin (pad)" $cell_text]
    if {$start < 0} {
        continue
    }
    set pin_text [string range $cell_text $start [expr {$start + 600}]]
    set drive ""
    set max_load ""
    set input ""
    regexp {drive_current\s*:\s*([0-9.]+)} $pin_text -> drive
    regexp {max_capacitance\s*:\s*([0-9.]+)} $pin_text -> max_load
    if {[regexp {direction\s*:\s*"?input} $pin_text]} {
        regexp {\n\s*capacitance\s*:\s*([0-9.]+)} $pin_text -> input
    }
    dict set figures $cell [list $drive $max_load $input]
}

# ------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------

set scan_roles [dict create]
set chains [open $::env(PIN_CHAINS)]
foreach line [split [read $chains] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)} $line -> index scan_in scan_out]} {
        dict lappend scan_roles $scan_in "scan in, chain $index"
        dict lappend scan_roles $scan_out "scan out, chain $index"
    }
}
close $chains

# ------------------------------------------------------------------
#  Pads and their bond pads
# ------------------------------------------------------------------

proc centre {box} {
    list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
        lappend pads $inst
    } elseif {[$master isCover] && [$inst findITerm pad] ne "NULL"} {
        lappend bond_pads $inst
    }
}

# A bond pad abuts the outer edge of its pad cell
set rows {}
foreach pad $pads {
    set box [$pad getBBox]
    set bond_pad ""
    foreach candidate $bond_pads {
        set other [$candidate getBBox]
        if {[$other xMin] <= [$box xMax] && [$other xMax] >= [$box xMin] &&
            [$other yMin] <= [$box yMax] && [$other yMax] >= [$box yMin]} {
            set bond_pad $candidate
        }
    }
    if {$bond_pad eq ""} {
        error "pad [$pad getName] has no bond pad"
    }
    set net [[$bond_pad findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "bond pad [$bond_pad getName] is not connected"
    }

    lassign [centre $box] x y
    set distances [list \
        west  [expr {$x - 2 * [$die xMin]}] \
        east  [expr {2 * [$die xMax] - $x}] \
        south [expr {$y - 2 * [$die yMin]}] \
        north [expr {2 * [$die yMax] - $y}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    set along [expr {$side in {west east} ? $y : $x}]
    lassign [centre [$bond_pad getBBox]] bond_x bond_y
    lappend rows [list $side $along $pad $net $bond_x $bond_y]
}

# ------------------------------------------------------------------
#  Pin list
# ------------------------------------------------------------------

# West and east run south to north, north and south west to east, as
# in the pad plan
set interfaces {core_ "core" pix_ "pixel input" bo_ "byte output" spi_ "SPI"}

set csv [open $::env(PIN_CSV) w]
puts $csv "pad,cell,side,order,x_um,y_um,direction,net,function,drive_ma,max_load_pf,input_pf"
foreach side {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side along pad net bond_x bond_y
        set cell [[$pad getMaster] getName]
        set name [$net getName]
        set type [$net getSigType]

        if {$type in {POWER GROUND}} {
            set direction supply
            set scope [expr {[string match *IOPadIOV* $cell] ? "I/O" : "core"}]
            set function "$scope [expr {$type eq "POWER" ? "power" : "ground"}]"
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pad [$pad getName] drives $name, which is no port"
            }
            set direction [string tolower [$bterm getIoType]]
            set function control
            foreach {prefix interface} $interfaces {
                if {[string match $prefix* $name]} {
                    set function $interface
                }
            }
            if {$type eq "CLOCK"} {
                append function " clock"
            }
            if {[dict exists $scan_roles $name]} {
                append function "; [join [dict get $scan_roles $name] {; }]"
            }
        }

        lassign {"" "" ""} drive max_load input
        if {[dict exists $figures $cell]} {
            lassign [dict get $figures $cell] drive max_load input
        }
        incr order
        puts $csv [join [list [$pad getName] $cell $side $order \
            [format %.3f [expr {$bond_x / 2.0 / $dbu}]] [format %.3f [expr {$bond_y / 2.0 / $dbu}]] \
            $direction "\"$name\"" "\"$function\"" $drive $max_load $input] ,]
    }
}
close $csv
puts "pin list: [llength $rows] pads in $::env(PIN_CSV)"
