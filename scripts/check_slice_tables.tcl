source flow/platform.tcl

proc cannot_run {reason} {
  puts "FAIL  slice table check: cannot run: $reason"
  exit 1
}

set view $::env(VIEW)
set corner $::env(CORNER)
set out_file $::env(OUT)
set ports $::env(PORTS)
set slews $::env(SLEWS)

# DESIGN
# The flat side is the slice's own netlist with its extraction. The view side is the Liberty cell alone in a
# wrapper that passes every pin through, with no wire, so that each slice pin sees exactly the port's slew.
if {$view eq "flat"} {
  suppress_msg 1212
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design dcmp_slice
  sta::redirect_string_begin
  set code [catch {read_spef $::env(SPEF)} result]
  set spef_messages [sta::redirect_string_end]
  if {$code || [regexp -line {^.*(Warning|Error|not found).*$} $spef_messages line]} {
    cannot_run "the parasitics were not read cleanly: $result $line"
  }
} elseif {$view eq "liberty"} {
  if {[catch {read_liberty $::env(SLICE_LIB)} message]} {
    cannot_run "$::env(SLICE_LIB): $message"
  }
  read_verilog $::env(WRAPPER)
  link_design dcmp_slice_wrapper
} else {
  cannot_run "VIEW must be flat or liberty"
}

# CONSTRAINTS
# These are the func constraints as write_timing_model sees them: the port budgets, loads and derates set aside,
# no uncertainty, and an input arrival at the clock's edge. A check is then the period less the setup slack, and
# the hold slack negated.
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set judged [get_ports $ports]
if {[llength $judged] != [llength $ports]} {
  cannot_run "[llength $judged] of the [llength $ports] ports found"
}
set_input_delay 0 -clock clk_core $judged
set_cmd_units -time ps

# CHECKS BY SLEW
set out [open $out_file w]
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port $judged {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {abs($slack) > 1e6} {
        cannot_run "[get_full_name $port] has no $property at $slew ps"
      }
      lappend values [format %.2f [expr {[string match *max* $property] ? 1250.0 - $slack : -$slack}]]
    }
    puts $out "check [get_full_name $port] $slew [join $values]"
  }
}
puts $out end
close $out
puts "slice table check: $view at $corner written to $out_file"
