# Scan chains stitched by location after global placement

# ORFS sources this inside a procedure.
set block [ord::get_db_block]

# A buffer of its own at a scan pin, placed at the pin, driving a new net
proc pin_buffer {name input port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$length > 400} {
  utl::error FLW 921 "[llength $flops] flops need chains of $length, over 400"
}

# Each chain takes a vertical strip of the partition, climbs its west half and comes down its east
# half, so that it starts and ends near the scan pins on the south edge.
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap flop [concat $up $down] {lindex $flop 2}]

  # scan input port, buffered at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  [[lindex $order 0] findITerm SI] connect [pin_buffer scan_in_buffer_$chain $port_net $port]

  # flop to flop, from QN, so that the chain inverts at every flop
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [[$previous findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The port leaves the tie for a buffer on the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  set last_net [[[lindex $order end] findITerm QN] getNet]
  $port connect [pin_buffer scan_out_buffer_$chain $last_net $port]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 920 "$chains scan chains of at most $length flops stitched"
