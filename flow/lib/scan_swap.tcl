# Scan flops in place of the plain ones, with their enables on scan_en

# ORFS sources this inside a procedure.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# OpenROAD's scan_replace crashes on ASAP7, and swapMaster needs matching pins, so each flop is
# rebuilt as its SDFH twin under the same name. Both have only QN, so the data sense is unchanged.
# The scan inputs stay open until the chains are stitched after placement.
# Synchronizer flops stay plain flops and out of the chains, so that no chain starts or ends on
# a first stage. The reset synchronizer's flops have an asynchronous reset and no scan twin anyway.
set swapped 0
set synchronizers 0
foreach flop [$block getInsts] {
  if {![regexp {^DFF\w*_ASAP7_75t_\w+$} [[$flop getMaster] getName]]} {
    continue
  }
  set name [$flop getName]
  if {[string match *_sync.* $name]} {
    incr synchronizers
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# The flow leaves scan_en free from here on, so that repair buffers its net and later hold repair
# sees the shift paths. The sign-off modes hold it by case analysis as before.
unset_case_analysis [get_ports scan_en]

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *_sync.* [$inst getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 911 "$left flops have no scan twin"
}
utl::info FLW 910 "$swapped flops swapped to SDFH scan flops, $synchronizers synchronizer flops left plain"
