# ----------------------------------------------------------------------------
# wires.tcl : routed length per layer of every top net
# ----------------------------------------------------------------------------

# Run by fit_rc.py with WIRES_ODB and WIRES_OUT set

source [file join [file dirname [info script]] .. .. anglerfish tcl common.tcl]
namespace import ::anglerfish::jstr ::anglerfish::jnum ::anglerfish::jobj ::anglerfish::jstrs

read_db $::env(WIRES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { error "$::env(WIRES_ODB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

proc metal_index {layer} {
    if {![regexp {^M(\d+)$} $layer -> index]} { error "wire on layer $layer, which is not a metal" }
    return $index
}

set records {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walk [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue

    # walk every path of the wire
    set lengths {}
    set cuts {}
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        set layer [[$path cget -layer] getName]
        while {[$walk getNextShape $shape]} {
            set point [$shape cget -point]
            set next [[$shape cget -layer] getName]
            if {[[$shape cget -shape] isVia]} {
                set lower [expr {min([metal_index $layer], [metal_index $next])}]
                set upper [expr {max([metal_index $layer], [metal_index $next])}]
                for {set index $lower} {$index < $upper} {incr index} {
                    dict incr cuts V$index
                }
            } else {
                set step [expr {(abs([$point getX] - $x) + abs([$point getY] - $y)) / double($dbu)}]
                dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $step : $step}]
            }
            set x [$point getX]
            set y [$point getY]
            set layer $next
        }
    }

    # pins, as the floorplan names them
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    dict for {layer length} $lengths { dict set lengths $layer [jnum $length] }
    dict set records [$net getName] [jobj [list lengths [jobj $lengths] cuts [jobj $cuts] pins [jstrs [lsort $pins]]]]
}
if {![dict size $records]} { error "$::env(WIRES_ODB) has no routed signal net" }
::anglerfish::write_json $::env(WIRES_OUT) [jobj $records]
puts "wires: [dict size $records] routed nets"
