# ============================================================================
# check_sources.tcl
# Bump feed points against the M9 straps of a DEF
# ============================================================================

# Run by tclsh: check_sources.tcl LAYOUT.def SOURCES.toml
#
# Fails on a point listed twice, or on one that no M9 shape of its own net
# in SPECIALNETS covers. Points on a shape's edge count as on it, since the
# pieces under the die-edge bumps end at the die edge.

lassign $argv def_file toml_file

# ----------------------------------------------------------------------------
# M9 shapes by net
# ----------------------------------------------------------------------------

set units  0
set shapes [dict create]
set inside 0
set net    ""
set def    [open $def_file r]
while {[gets $def line] >= 0} {
  if {!$inside} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    set inside [string match "SPECIALNETS *" $line]
    continue
  }
  if {[string match "END SPECIALNETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> net
  if {![regexp {\mM9\M} $line]} {
    continue
  }
  if {[regexp {(?:\+ ROUTED|NEW) M9 (\d+)(.*)$} $line -> width rest]} {
    set corners {}
    foreach {whole x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      if {$x eq "*"} {set x [lindex $corners end-1]}
      if {$y eq "*"} {set y [lindex $corners end]}
      lappend corners $x $y
    }
    if {[llength $corners] == 2} {
      continue
    }
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      set half [expr {$width / 2.0}]
      if {$x0 == $x1} {
        dict lappend shapes $net [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } elseif {$y0 == $y1} {
        dict lappend shapes $net [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      } else {
        error "$def_file: diagonal M9 wire of $net: $line"
      }
    }
  } elseif {[regexp {\+ RECT M9 \(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $net [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  } else {
    error "$def_file: M9 line not understood: $line"
  }
}
close $def
if {$units == 0 || !$inside} {
  error "$def_file: no UNITS or no SPECIALNETS"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set handle [open $toml_file r]
set text   [read $handle]
close $handle

set blocks [regexp -all -inline {\msources\.(\w+)\s*=\s*\[((?:[^][]|\[[^][]*\])*)\]} $text]
if {[llength $blocks] == 0} {
  error "$toml_file: no sources lists"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set seen     [dict create]
set failures 0
set counts   {}
foreach {whole net body} $blocks {
  set points [regexp -all -inline {\[([^][]*)\]} $body]
  if {![regexp {^[\s,]*$} [regsub -all {\[[^][]*\]} $body ""]]} {
    error "$toml_file: sources.$net holds more than points"
  }
  if {![dict exists $shapes $net]} {
    error "$def_file: no M9 shapes on $net"
  }
  foreach {item fields} $points {
    if {![regexp {^\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*$} $fields -> x y]} {
      error "$toml_file: point of $net not understood: $item"
    }
    if {[dict exists $seen "$net $x $y"]} {
      puts "FAIL: $net point ($x, $y) is listed more than once"
      incr failures
    }
    dict set seen "$net $x $y" 1
    set point_x [expr {round($x * $units)}]
    set point_y [expr {round($y * $units)}]
    set covered 0
    foreach box [dict get $shapes $net] {
      lassign $box x0 y0 x1 y1
      if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "FAIL: $net point ($x, $y) is on no M9 shape of $net"
      incr failures
    }
  }
  lappend counts "[expr {[llength $points] / 2}] $net"
}

if {$failures > 0} {
  puts "check_sources: $failures points of $toml_file fail against $def_file"
  exit 1
}
puts "check_sources: [join $counts { and }] points, each once and on an M9 shape of its net"
