# The slice array on the database

# The sorted west and east edges of the slices, and the array's south and
# north ends, in database units.
proc slice_array {insts} {
  set columns {}
  set south inf
  set north -inf
  foreach inst $insts {
    set box [$inst getBBox]
    lappend columns [$box xMin] [$box xMax]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
  return [list [lsort -integer -unique $columns] $south $north]
}
