# ============================================================================
# register_kinds.tcl
# Register names of a netlist copy matched to synthesis
# ============================================================================

# tclsh register_kinds.tcl SYNTH.v IN.v OUT.v EXPECTED
# Synthesis names a register after its RTL bit and adds its cell kind,
# which holds the reset value, after a dollar sign. An ECO that changes a
# register's reset value keeps the cell and its name, so the proof's hints
# would pair that bit with nothing. Each such register of the copy takes
# the kind that synthesis gives it. EXPECTED is the number of registers
# renamed, and any other number stops the proof.
lassign $argv synth_file in_file out_file expected

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc kinds {text} {
  set result [dict create]
  foreach {all name kind} [regexp -all -inline {\\([^\s$]+)\$(_[A-Z0-9_]+_)\s} $text] {
    dict set result $name $kind
  }
  return $result
}

set synth [kinds [read_file $synth_file]]
set text  [read_file $in_file]
set own   [kinds $text]

set renamed 0
set map {}
dict for {name kind} $own {
  if {[dict exists $synth $name] && [dict get $synth $name] ne $kind} {
    lappend map "\\$name\$$kind " "\\$name\$[dict get $synth $name] "
    incr renamed
  }
}
set text [string map $map $text]

if {$renamed != $expected} {
  puts stderr "register_kinds: $renamed registers take another kind, $expected expected"
  exit 1
}
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "register_kinds: $renamed registers take the kind that synthesis gives them"
