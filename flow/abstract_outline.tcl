# Obstructions of an abstract cut to the die's outline, so that a notch stays open to its neighbour
# (tclsh flow/abstract_outline.tcl IN_LEF DEF OUT_LEF)
# The abstract writer blocks each layer over the whole bounding box, which would close the notch
# where the PLL sits and the pins on the notch's walls.
lassign $argv in_lef def out_lef

# Outline
set stream [open $def]
set text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { error "outline: no units in $def" }
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} { error "outline: no die area in $def" }
set outline [lmap {x y} [regexp -all -inline {\-?\d+} $points] { list [expr {double($x) / $units}] [expr {double($y) / $units}] }]
if {[llength $outline] == 2} {
    lassign $outline low high
    set outline [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}

# Rectangles of the outline, one band between each pair of corner heights
set heights [lsort -real -unique [lmap point $outline { lindex $point 1 }]]
set pieces {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2}]
    set crossings {}
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a x1 y1
        lassign $b x2 y2
        if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} { lappend crossings $x1 }
    }
    foreach {left right} [lsort -real $crossings] { lappend pieces [list $left $bottom $right $top] }
}

# Obstructions
# Every obstruction rectangle is replaced by its overlaps with the outline's rectangles.
set stream [open $in_lef]
set lines [split [read $stream] \n]
close $stream
set output {}
set in_obstruction 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        foreach piece $pieces {
            lassign $piece px1 py1 px2 py2
            set left [expr {max($x1, $px1)}]
            set bottom [expr {max($y1, $py1)}]
            set right [expr {min($x2, $px2)}]
            set top [expr {min($y2, $py2)}]
            if {$left < $right && $bottom < $top} {
                lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left $bottom $right $top]
            }
        }
        continue
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    lappend output $line
}
set stream [open $out_lef w]
puts -nonewline $stream [join $output \n]
close $stream
puts "outline: [llength $pieces] rectangles of the die's outline in the obstructions of $out_lef"
