# Slice spare plan

# Span the standard-cell rows
set rows_x1 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rows_x1 rows_y1 rows_x2 rows_y2
  }
  set rows_x1 [expr {min($rows_x1, [$box xMin])}]
  set rows_y1 [expr {min($rows_y1, [$box yMin])}]
  set rows_x2 [expr {max($rows_x2, [$box xMax])}]
  set rows_y2 [expr {max($rows_y2, [$box yMax])}]
}
lassign [lmap value [list $rows_x1 $rows_y1 $rows_x2 $rows_y2] {expr {double($value) / $dbu}}] rows_x1 rows_y1 rows_x2 rows_y2

# Lay six columns and four rows of clusters over the rows
# Cells of about 19.6 by 22 um put every point of the rows within about
# 15 um of a cluster.
set columns 6
set lines 4
set spare_sites {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$rows_x1 + ($column + 0.5) * ($rows_x2 - $rows_x1) / $columns}]
    set y [expr {$rows_y1 + ($line + 0.5) * ($rows_y2 - $rows_y1) / $lines}]
    lappend spare_sites [list [format %02d [expr {$line * $columns + $column}]] $x $y]
  }
}

# Keep clusters out of the port pin band on the spine edge
# The pin channels beside the macros are placement blockages already.
set die [$block getDieArea]
set spare_keepouts [list [list 0 0 8.0 [expr {double([$die yMax]) / $dbu}]]]
