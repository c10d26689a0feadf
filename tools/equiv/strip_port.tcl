# ============================================================================
# strip_port.tcl
# Netlist copy without one output port, for eqcheck
# ============================================================================

# tclsh strip_port.tcl TOP PORT IN.v OUT.v
lassign $argv top port in_file out_file

set source [open $in_file]
set text [read $source]
close $source

# Port list of the top module
set header_re "(module\\s+$top\\s*\\()(\[^)\]*)(\\)\\s*;)"
if {![regexp -indices $header_re $text -> open_span list_span close_span]} {
  puts stderr "strip_port: no module $top in $in_file"
  exit 1
}
set names [lmap name [split [string range $text {*}$list_span] ","] { string trim $name }]
set kept [lsearch -all -inline -exact -not $names $port]
if {[llength $kept] == [llength $names]} {
  puts stderr "strip_port: $top has no port $port"
  exit 1
}
set text [string replace $text {*}$list_span [join $kept ", "]]

# The port becomes a wire, so that its drivers stay connected.
set count [regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $text "wire\\1$port;" text]
if {$count != 1} {
  puts stderr "strip_port: no single output declaration of $port"
  exit 1
}

set sink [open $out_file w]
puts -nonewline $sink $text
close $sink
