# Abstract and Liberty timing model of a hardened level, one mode and corner a session

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set design [file tail [file dirname [file dirname $database]]]

# One corner only is loaded. With several, every model gets the slow corner's clock to output,
# which hides hold misses at the top.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}
read_db $database

# constraints
# The partition's SDC leaves its clock port undriven for these views (GSU_VIEWS), because a timing
# model counts the clock driver into every arc.
set stage [string index [file tail $database] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# parasitics
# Before the partition's tree is built, its clock is one unbuffered net, whose wires would go into
# the model as 1.5 ns of insertion delay. Its clock wires are taken as ideal until then, which
# needs the clocks defined first.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$stage < 4} {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
set spef [file rootname $database].spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    utl::error FLW 32 "no parasitics in $spef"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model would carry the source latency in every arc, and the top's tree gives its own.
set_clock_latency -source 0 [all_clocks]

# The functional model is DESIGN_CORNER.lib and the scan shift model DESIGN_shift_CORNER.lib, each
# written from its own mode's SDC, because a model leaves out the arcs that its constraints disable
# (scan_en at every level in functional mode, and scan_in too at the unit, whose functional SDC makes
# it a false path).
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set model ${design}_[string tolower $corner]
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
  set model ${design}_$::env(VIEW_MODE)_[string tolower $corner]
}
write_timing_model -library_name $model $view_dir/$model.lib

# abstract
# The abstract obstructs every layer that the level uses over its whole area (M1 to M5 for the
# partition), however far its own wiring has come. The obstructions added here are never written
# back to the database.
if {$::env(VIEW_ABSTRACT)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name $::env(VIEW_OBSTRUCT) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # The writer gives a supply pin every shape of its net, down to the M1 rails and the vias of
  # the whole grid (25,000 lines a rail for the top). Only the layers that a parent connects to
  # are kept.
  if {[info exists ::env(VIEW_SUPPLY_LAYERS)]} {
    set channel [open $view_dir/$design.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set supply ""
    set layer ""
    set shapes 0
    foreach line $lines {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set supply ""
        if {$pin in {VDD VSS}} {
          set supply $pin
          set shapes 0
        }
      } elseif {$supply ne "" && [regexp {^  END (\S+)$} $line -> pin]} {
        if {$shapes == 0} {
          utl::error FLW 33 "$supply has no shape on $::env(VIEW_SUPPLY_LAYERS)"
        }
        set supply ""
      } elseif {$supply ne ""} {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
          if {$layer ni $::env(VIEW_SUPPLY_LAYERS)} {
            continue
          }
        } elseif {[regexp {^\s+(RECT|POLYGON) } $line]} {
          if {$layer ni $::env(VIEW_SUPPLY_LAYERS)} {
            continue
          }
          incr shapes
        } elseif {[regexp {^\s+VIA } $line]} {
          continue
        } elseif {[regexp {^\s+(PORT|END)$} $line]} {
          set layer ""
        }
      }
      lappend kept $line
    }
    set channel [open $view_dir/$design.lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
  }

  # The grid analysis puts a block's current on the middle of each supply pin shape: with one
  # shape a strap, 100 of a partition's 119 mA went up through one 20 um band across its middle
  # (run r6), and r15's top read 9.57% of drop at the middle of the south partitions. The straps
  # are written as abutting pieces of VIEW_SUPPLY_PIECE um, so that the current is spread along
  # them as the partition's own rails draw it. The pieces cover exactly the strap.
  if {[info exists ::env(VIEW_SUPPLY_PIECE)]} {
    set piece $::env(VIEW_SUPPLY_PIECE)
    set channel [open $view_dir/$design.lef]
    set pins [read $channel]
    close $channel
    foreach supply {VDD VSS} {
      set start [string first "  PIN $supply\n" $pins]
      set end [string first "  END $supply\n" $pins $start]
      if {$start < 0 || $end < 0} {
        utl::error FLW 31 "no $supply pin in the abstract"
      }
      set pieces {}
      set split 0
      foreach line [split [string range $pins $start [expr {$end - 1}]] "\n"] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
          set vertical [expr {$y1 - $y0 > $x1 - $x0}]
          set low [expr {$vertical ? $y0 : $x0}]
          set high [expr {$vertical ? $y1 : $x1}]
          while {$low < $high - 1e-6} {
            set next [expr {min($low + $piece, $high)}]
            if {$vertical} {
              lappend pieces [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $next]
            } else {
              lappend pieces [format "%sRECT  %.3f %s %.3f %s ;" $indent $low $y0 $next $y1]
            }
            set low $next
          }
          incr split
        } else {
          lappend pieces $line
        }
      }
      if {$split == 0} {
        utl::error FLW 34 "$supply has no shape to write in pieces"
      }
      set pins [string replace $pins $start [expr {$end - 1}] "[join $pieces "\n"]"]
    }
    set channel [open $view_dir/$design.lef w]
    puts -nonewline $channel $pins
    close $channel
  }

  # A copy whose top layer is obstructed only along the pin edge is written as DESIGN_flow.lef. The
  # top's flow reads the hand-off abstract, so no step of the flow reads this copy.
  if {[info exists ::env(VIEW_FLOW_OBSTRUCT)]} {
    lassign $::env(VIEW_FLOW_OBSTRUCT) top_layer strip
    set channel [open $view_dir/$design.lef]
    set text [read $channel]
    close $channel
    set obstruction [string first "  OBS" $text]
    set pattern "(    LAYER $top_layer ;\n     RECT)\[^\n\]*\n"
    set width [ord::dbu_to_microns [$die dx]]
    set tail [regsub $pattern [string range $text $obstruction end] "\\1  0 0 $width $strip ;\n" changed]
    if {$tail != 1} {
      utl::error FLW 30 "no single $top_layer obstruction in the abstract"
    }
    set pins [string range $text 0 [expr {$obstruction - 1}]]

    set channel [open $view_dir/${design}_flow.lef w]
    puts -nonewline $channel "$pins$changed"
    close $channel
  }
}
