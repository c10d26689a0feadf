# ============================================================================
# port_view.tcl
# Partition timing view without clock-tree-path arcs
# ============================================================================

# Run by tclsh: port_view.tcl IN.lib OUT.lib
#
# The partition's view carries min and max clock-tree-path arcs on its
# clock pins. While they were in the view, timing-driven placement of the
# top added about half the cell area in buffers and spread the ingress over
# the die, even with arcs of 0 ps. The top is placed with ideal clocks, so
# a copy without the arcs is used up to its own clock tree.

lassign $argv in_file out_file

set handle [open $in_file r]
set lines  [split [read $handle] "\n"]
close $handle

set kept     {}
set group    {}
set depth    0
set removed  0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group "\n"]]} {
        incr removed
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  lappend kept $line
}

if {$depth != 0} {
  puts stderr "port_view: unbalanced braces in $in_file"
  exit 1
}

set handle [open $out_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "port_view: $removed clock-tree-path arcs removed from $in_file"
