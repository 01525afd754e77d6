# memory pin fan-out
# The write flop of each FIFO wrapper drives the write enable and all 64 mask bits down the pin
# edge of its memory. Repair strung one buffer at every pin (60 in a row, 2.9 ns at SS), so a net
# that reaches 16 or more memory pins first gets a buffer for every eight of them, ahead of the
# repair of the scan enable tree, which already strung them.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [[$iterm getBBox] yCenter] [[$iterm getBBox] xCenter] $iterm]
    }
  }
  if {[llength $pins] < 16} {
    continue
  }
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set name "memory_fanout_$count"
    incr count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set y 0
    set x 0
    foreach item $group {
      lassign $item pin_y pin_x iterm
      $iterm disconnect
      $iterm connect $leaf
      incr y $pin_y
      incr x $pin_x
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 451 "pre_resize: $count buffers on nets into memory pins"

source [file dirname [info script]]/../common/scan_enable.tcl
