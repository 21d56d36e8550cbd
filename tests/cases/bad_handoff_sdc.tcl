# ------------------------------------------------------------------
# bad_handoff_sdc.tcl
# Stand-alone constraints with a budget moved or sourced
# ------------------------------------------------------------------

# Arguments: constraints, copy to write, and the case, either
# "budget PORT NS" (the port's -max delay grows by NS) or "sourced"
# (the source line of the mean arrival procedures and a call of one
# come back for beam_ready).
set arguments [lassign $argv constraints copy case]

set input [open $constraints r]
set lines [split [read $input] \n]
close $input

# Budget moved
if { $case eq "budget" } {
  lassign $arguments port delta
  set changed 0
  set pattern "^(set_(?:input|output)_delay )(\[-0-9.\]+)( .* -max .*\\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\])\$"
  set lines [lmap line $lines {
    if { [regexp $pattern $line -> command delay rest] } {
      incr changed
      set line "$command[format %.6f [expr { $delay + $delta }]]$rest"
    }
    set line
  }]
  if { $changed != 1 } {
    error "found $changed -max budgets of $port in $constraints"
  }
}

# Procedure call in place of one reference register
if { $case eq "sourced" } {
  set at [lsearch -regexp $lines {^set_input_delay .* -max .*\[get_ports \{beam_ready\}\]$}]
  if { $at < 0 } {
    error "no -max budget of beam_ready in $constraints"
  }
  set line [lindex $lines $at]
  regsub {\-clock \[get_clocks \{core_clk\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\]} $line \
    {{*}[at_mean_arrival core_clk] \1} line
  set lines [lreplace $lines $at $at "source /opt/signoff/sdc.tcl" $line]
}

if { $case ni { budget sourced } } {
  error "unknown case $case"
}

set output [open $copy w]
puts -nonewline $output [join $lines \n]
close $output
