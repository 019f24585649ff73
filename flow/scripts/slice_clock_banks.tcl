# Slice bank rows and columns for the clock scripts

# Record the SRAM footprints and the columns that they leave in each bank row
proc bank_columns {block} {
    set ::slice_banks {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend ::slice_banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
    if {![llength $::slice_banks]} {
        error "slice_clock: no SRAM bank found"
    }
    set core [$block getCoreArea]
    set ::slice_columns {}
    dict for {span banks} $rows {
        set left [$core xMin]
        set index 0
        foreach bank [lsort -integer -index 0 $banks] {
            lappend ::slice_columns [list {*}$span $left [lindex $bank 0] $index]
            set left [lindex $bank 1]
            incr index
        }
        lappend ::slice_columns [list {*}$span $left [$core xMax] $index]
    }
}

# Column of a point as {index left right}, or {-1} in the central band between the rows
proc column_of {x y} {
    foreach column $::slice_columns {
        lassign $column bottom top left right index
        if {$y > $bottom && $y < $top && $x >= $left && $x <= $right} {
            return [list $index $left $right]
        }
    }
    return {-1}
}

proc segment_hits_bank {x0 y0 x1 y1} {
    foreach bank $::slice_banks {
        lassign $bank left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

# A wire between two points crosses a bank when both of its L-shaped routes run over one
proc crosses_bank {x0 y0 x1 y1} {
    expr {([segment_hits_bank $x0 $y0 $x1 $y0] || [segment_hits_bank $x1 $y0 $x1 $y1])
        && ([segment_hits_bank $x0 $y0 $x0 $y1] || [segment_hits_bank $x0 $y1 $x1 $y1])}
}
