# Checks that stop the flow after placement: constraints, macro placement and supply connections

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures {}

proc flagged {args} {
  set found {}
  foreach error [sta::check_timing_cmd {*}$args] {
    lappend found {*}[lrange $error 1 end]
  }
  return $found
}

# constraints
# The mode's own SDC is read afresh, and every name in it must match something.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing} $line]} {
    lappend failures "$::env(CHECK_SDC): [string trim $line]"
  }
}

# An input without a delay passes only where a set_max_delay times its paths, as for an
# asynchronous reset.
foreach port [flagged 1 0 0 0 0 0 0] {
  if {![llength [find_timing_paths -from [get_ports $port]]]} {
    lappend failures "input $port has no set_input_delay"
  }
}
foreach port [flagged 0 1 0 0 0 0 0] {
  lappend failures "output $port has no set_output_delay"
}
foreach pin [flagged 0 0 1 1 0 1 1] {
  lappend failures "clocking: $pin"
}

# An endpoint may go untimed in one mode, such as scan_out in func, if another mode times it. The
# make target compares the modes' lists.
set endpoints [lsort -unique [flagged 0 0 0 0 1 0 0]]
set channel [open $::env(REPORTS_DIR)/3_7_unconstrained_$mode.txt w]
if {[llength $endpoints]} {
  puts $channel [join $endpoints "\n"]
}
close $channel
puts "[llength $endpoints] endpoints unconstrained in $mode"

# macros
# Every macro lies fixed inside the core and off every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "and [expr {$open_supplies - 10}] more supply pins not connected"
}

# A top level is fed at its bumps, not at supply pins, so the grid only has to hang together.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message] || !$message} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "Placement checks failed in $mode:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Placement checks passed in $mode"
