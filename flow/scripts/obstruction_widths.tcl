# Width of obstructions as the detailed router measures them
# The router merges touching obstructions of a layer and takes a shape's width from the largest rectangle of the
# merged shape that holds it, so a thin rectangle lying along a wide one counts as wide and keeps the wide spacing.
# For each rectangle {x0 y0 x1 y1} of the list the width returned is the narrow side of the larger of two rectangles
# of the merged shape: the rectangle stretched down and up, and stretched left and right, as far as other rectangles
# of the list cover its whole side.

# Extent of a rectangle stretched down and up through the list's rectangles that cover its whole width
proc stretch_vertically {rect rects} {
    lassign $rect x0 low x1 high
    set grown 1
    while {$grown} {
        set grown 0
        foreach other $rects {
            lassign $other a0 b0 a1 b1
            if {$a0 > $x0 || $a1 < $x1} continue
            if {$b0 < $low && $b1 >= $low} {
                lassign [list $b0 1] low grown
            }
            if {$b1 > $high && $b0 <= $high} {
                lassign [list $b1 1] high grown
            }
        }
    }
    return [expr {$high - $low}]
}

proc obstruction_widths {rects} {
    set transposed [lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
    set widths {}
    foreach rect $rects turned $transposed {
        lassign $rect x0 y0 x1 y1
        set tall [stretch_vertically $rect $rects]
        set long [stretch_vertically $turned $transposed]
        lappend widths [expr {max(min($x1 - $x0, $tall), min($long, $y1 - $y0))}]
    }
    return $widths
}
