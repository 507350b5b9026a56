# Abstract and Liberty timing model of a hardened partition, one corner a session

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set design [file tail [file dirname [file dirname $database]]]

# One corner only is loaded. With several, every model gets the slow corner's clock to output,
# which hides hold misses at the top.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$issue
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}
read_db $database

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set stage [string index [file tail $database] 0]
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# constraints
# write_timing_model counts the clock port's driving cell into every arc, so the partition's SDC
# is read with set_driving_cell kept off the clock ports.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_everywhere
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [get_ports [lindex $args end]] {expr {$port in $data_inputs ? $port : [continue]}}]
  set_driving_cell_everywhere {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_everywhere set_driving_cell
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model would carry the source latency in every arc, and the top's tree gives its own.
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_[string tolower $corner] \
  $view_dir/${design}_[string tolower $corner].lib

# abstract
# The partition routes on M1 to M5 and no higher, so the abstract obstructs those layers whole,
# pins aside, however far the partition's own wiring has come. The obstructions added here are
# never written back to the database.
if {$::env(VIEW_ABSTRACT)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
