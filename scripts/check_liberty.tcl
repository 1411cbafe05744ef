set check_name "liberty check"
set view $::env(VIEW)
set out_file $::env(OUT)

# DESIGN
# The flat view reads the slice as its netlist, as flat timing does. The view under test reads it as its
# Liberty cell, with the top's own parasitics only.
if {$view eq "flat"} {
  set ::env(MODE) func
  # The port budgets count from the register nearest the mean clock arrival (at_mean_arrival). The session with
  # the views sees only the top's registers, and the flat one would count the slices' too and pick another
  # register (8.5 ps earlier at SS on the release build), which moves every path between a slice and a top port.
  # So the helper is shown only the top's registers while the constraints are read.
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set top {}
    foreach pin [::sta::all_registers_flat {*}$args] {
      if {![string match gen_slice* [get_full_name $pin]]} {
        lappend top $pin
      }
    }
    return $top
  }
  source scripts/flat_design.tcl
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
} elseif {$view eq "liberty"} {
  source flow/platform.tcl
  proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  }
  proc cannot_run {reason} {
    puts "FAIL  $::check_name: cannot run: $reason"
    exit 1
  }
  set corner [setting CORNER SS]
  set top_netlist [setting TOP_NETLIST build/top/final.v]
  set top_spef [setting TOP_SPEF build/top/final.spef]
  set slice_lib [setting SLICE_LIB build/slice/dcmp_slice_$corner.lib]
  foreach file [list $top_netlist $top_spef $slice_lib constraints/dcmp_func.sdc] {
    if {![file exists $file]} {
      cannot_run "$file does not exist"
    }
  }
  suppress_msg 1212
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  if {[catch {read_liberty $slice_lib} message]} {
    cannot_run "$slice_lib: $message"
  }
  read_verilog $top_netlist
  link_design dcmp
  set slices [get_cells -filter "ref_name == dcmp_slice" *]
  if {[llength $slices] != 8} {
    cannot_run "found [llength $slices] instances of dcmp_slice, expected 8"
  }
  foreach slice $slices {
    if {[get_property $slice is_hierarchical]} {
      cannot_run "[get_full_name $slice] is not linked to the Liberty cell"
    }
  }
  sta::redirect_string_begin
  set code [catch {read_spef $top_spef} result]
  set spef_messages [sta::redirect_string_end]
  if {$code || [regexp -line {^.*(Warning|Error|not found).*$} $spef_messages line]} {
    cannot_run "the parasitics were not read cleanly: $result $line"
  }
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set code [catch {read_sdc constraints/dcmp_func.sdc} result]
  set sdc_messages [sta::redirect_string_end]
  if {$code || [regexp -line {^.*(not found|not allowed).*$} $sdc_messages line]} {
    cannot_run "constraints/dcmp_func.sdc does not fit the top with the slice views: $result $line"
  }
} else {
  puts "FAIL  liberty check: cannot run: VIEW must be flat or liberty"
  exit 1
}

# DERATES
# write_timing_model sets the constraints' derates aside while it builds the view, so both sides are compared
# without them. The top's derates act on the view's delay arcs but not on its check arcs, which is a matter of
# the top's constraints and not of the view.
unset_timing_derate

# CRPR
# A pin's slack takes the reconvergence credit of the worst path at its endpoint, which may start elsewhere. Inside
# a flat slice a path from a slice register shares more of the clock than one from the top, so the slack of a
# slice input read 11.0 ps above its worst path on out_credit[0]. Both sessions are compared without the credit,
# which is the same on both sides for every path that crosses the slice's pins.
sta::set_crpr_enabled 0
set_cmd_units -time ps

set slices [lsort [lmap cell [get_cells -filter "ref_name == dcmp_slice" *] {get_full_name $cell}]]
set out [open $out_file w]

proc slack_text {value} {
  return [expr {abs($value) > 1e6 ? "-" : [format %.2f $value]}]
}

# Worst slack of each kind and transition over a set of pins, "-" where nothing is timed.
proc slacks {pins} {
  set line {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set worst 1e30
    foreach pin $pins {
      set worst [expr {min($worst, [get_property $pin $property])}]
    }
    lappend line [slack_text $worst]
  }
  return $line
}

proc top_loads {pin} {
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical] && ![string match gen_slice* [get_full_name $load]]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# TIMING
sta::worst_slack_cmd max

# PORTS
# A slice input is judged where its path enters the slice: at the Liberty cell's pin, and at the loads of the
# slice's own net in the flat view. A slice output is judged at its loads in the top, which see the same paths
# in both views.
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {$port in {clk_core VDD VSS}} continue
    if {$direction eq "input"} {
      if {$view eq "liberty"} {
        set judged [list $pin]
      } else {
        set judged [get_pins -quiet -of_objects [get_nets -quiet $slice/$port] -filter "direction == input"]
      }
    } else {
      set judged [top_loads $pin]
    }
    set slew 0.0
    foreach load $judged {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    puts $out [format "%s %s %s %d %s %.1f" $direction $slice $port [llength $judged] [join [slacks $judged]] $slew]
  }
}

# CLOCK
# The view's clock pin arrival is the reference for its clock-tree paths. The flat view gives the arrival at
# every register and SRAM clock pin of each slice. Clock gates are no sinks.
if {$view eq "liberty"} {
  foreach slice $slices {
    set pin [get_pins $slice/clk_core]
    puts $out [format "clock %s %.2f %.2f" $slice [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
} else {
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![regexp {^(gen_slice\[\d\]\.u_slice)/} [get_full_name $pin] -> slice]} continue
    if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      puts $out "unclocked $slice [get_full_name $pin]"
      continue
    }
    if {![info exists count($slice)]} {
      lassign [list 0 $early $late] count($slice) earliest($slice) latest($slice)
    }
    incr count($slice)
    set earliest($slice) [expr {min($earliest($slice), $early)}]
    set latest($slice) [expr {max($latest($slice), $late)}]
  }
  foreach slice $slices {
    if {[info exists count($slice)]} {
      puts $out [format "registers %s %d %.2f %.2f" $slice $count($slice) $earliest($slice) $latest($slice)]
    }
  }
}

puts $out end
close $out
puts "liberty check: $view view at $corner written to $out_file"
