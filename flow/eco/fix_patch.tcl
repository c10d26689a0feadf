# ============================================================================
# fix_patch.tcl
# Start pairs and pool write ECO on the routed top
# ============================================================================

# Sourced by tag_eco.tcl, whose eco_add_cell and eco_move_load record each
# edit. Every register that the change touches keeps its cell and place. A
# new gate stands between its D pin and the logic that drove it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    incr banks
  }
}
set pairs [expr {$banks / 2}]
if {$pairs != 8} {
  error "fix: $pairs payload bank pairs, the patch is written for 8"
}

# Each gate ahead of a register aims at that register. The reset nets that
# the gates take have loads all over the die, so the mean of their pins
# would draw the gates away.

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

# Register cells are named after their RTL bit, with the cell kind after
# a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut  [string first {$} $name]
  if {$cut > 0 && [regexp {^u_(fifo_ctrl|grant|config)\.} $name]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "fix: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "fix: [$inst getName]/$pin is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The synchronized core reset fans out through buffers and inverters. Each
# net of that tree is listed with its value during reset and the place of
# its driver, so that a new gate takes the nearest net of the value that
# it needs.
set sync ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.rst_out_n*} [string map {\\ {}} [$inst getName]]]} {
    set sync $inst
  }
}
if {$sync eq ""} {
  error "fix: no core reset synchronizer output register"
}

set reset_nets {}
set queue {}
foreach iterm [$sync getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    # rst_out_n is 0 in reset, so Q is 0 and QN is 1.
    lappend queue [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}] [centre $sync]]
  }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net value place
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lappend reset_nets $item
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master]} {
      set flip 0
    } elseif {[string match INV* $master]} {
      set flip 1
    } else {
      continue
    }
    foreach out [$load getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$value ^ $flip}] [centre $load]]
      }
    }
  }
}
puts "fix: [llength $reset_nets] nets in the core reset tree"

proc nearest_reset {inst value} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach item $::reset_nets {
    lassign $item net net_value place
    if {$net_value != $value} {
      continue
    }
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no reset net that is $value in reset"
  }
  return [$best getName]
}

# ----------------------------------------------------------------------------
# Reset values of the FIFO pointers
# ----------------------------------------------------------------------------

# FIFO q = 2p + c starts at pair (c * (P div 2) + p * (P div 4)) mod P.
# The values mirror
# the RTL's next_cell, skip_cell and pair_mask. A bit that becomes 1 in
# reset takes an OR with a reset net that is 1 in reset, and a bit that
# becomes 0 an AND with one that is 0 in reset.
proc start_pair {queue} {
  return [expr {(($queue % 2) * ($::pairs / 2) + ($queue / 2) * ($::pairs / 4)) % $::pairs}]
}

proc next_cell {position} {
  if {($position & 15) == $::pairs - 1} {
    return [expr {($position & ~15) + 16}]
  }
  return [expr {$position + 1}]
}

proc skip_cell {position} {
  if {($position & 15) >= $::pairs - 2} {
    return [expr {($position & ~15) + 16 + ($position & 15) - ($::pairs - 2)}]
  }
  return [expr {$position + 2}]
}

set edits 0

# Every master of the patch must be one that the flow may use.
proc usable {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      error "fix: $master is among the cells that the flow does not use ($pattern)"
    }
  }
  return $master
}

proc reset_value_edit {name value} {
  set flop [register $name]
  set old  [pin_net $flop D]
  incr ::edits
  set new  fix_d_$::edits
  if {$value} {
    set cell fix_set_$::edits
    eco_add_cell $cell [usable OR2x2_ASAP7_75t_SL] [list A [$old getName] B [nearest_reset $flop 1] Y $new]
  } else {
    set cell fix_clear_$::edits
    eco_add_cell $cell [usable AND2x2_ASAP7_75t_SL] [list A [$old getName] B [nearest_reset $flop 0] Y $new]
  }
  eco_move_load [$flop getName] D [$old getName] $new
  dict set ::eco_aims $cell [centre $flop]
}

proc pointer_edits {register_name queue width old new} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set old_bit [expr {($old >> $bit) & 1}]
    set new_bit [expr {($new >> $bit) & 1}]
    if {$old_bit != $new_bit} {
      reset_value_edit "$register_name\[[expr {$queue * $width + $bit}]\]" $new_bit
    }
  }
}

for {set queue 0} {$queue < 8} {incr queue} {
  set start [start_pair $queue]
  pointer_edits u_fifo_ctrl.fifo_tail $queue 10 0 $start
  pointer_edits u_grant.fifo_head     $queue 10 0 $start
  pointer_edits u_grant.head_plus1    $queue 10 [next_cell 0] [next_cell $start]
  pointer_edits u_grant.head_plus2    $queue 10 [skip_cell 0] [skip_cell $start]
  pointer_edits u_grant.mask0         $queue $pairs [expr {1 << 0}] [expr {1 << $start}]
  pointer_edits u_grant.mask1         $queue $pairs [expr {1 << ([next_cell 0] & 15)}] [expr {1 << ([next_cell $start] & 15)}]
}
puts "fix: $edits register reset values changed"

# ----------------------------------------------------------------------------
# CREDIT_POOL write of 0
# ----------------------------------------------------------------------------

# write_value is held in QN-only registers, so its low byte is 0 when all
# eight QN are 1. A pool register loads its D only when that byte is not 0
# or reset is on, and keeps its own value otherwise. pool_change rises only
# for a byte that is not 0.
set value_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend value_qn [[pin_net [register "u_config.write_value\[$bit\]"] QN] getName]
}
set pool0 [register "u_config.credit_pool\[0\]"]
set reset_high [nearest_reset $pool0 1]

# The byte test aims at the middle of the eight value registers, and the
# select at the pool registers.
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [centre [register "u_config.write_value\[$bit\]"]] x y
  incr sum_x $x
  incr sum_y $y
}
set value_centre [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
foreach cell {fix_pool_low fix_pool_high fix_pool_any} {
  dict set ::eco_aims $cell $value_centre
}
foreach cell {fix_pool_load fix_pool_keep} {
  dict set ::eco_aims $cell [centre $pool0]
}

eco_add_cell fix_pool_low   [usable AND4x1_ASAP7_75t_SL] [list A [lindex $value_qn 0] B [lindex $value_qn 1] C [lindex $value_qn 2] D [lindex $value_qn 3] Y fix_pool_low_zero]
eco_add_cell fix_pool_high  [usable AND4x1_ASAP7_75t_SL] [list A [lindex $value_qn 4] B [lindex $value_qn 5] C [lindex $value_qn 6] D [lindex $value_qn 7] Y fix_pool_high_zero]
eco_add_cell fix_pool_any   [usable NAND2x1_ASAP7_75t_SL] [list A fix_pool_low_zero B fix_pool_high_zero Y fix_pool_nonzero]
eco_add_cell fix_pool_load  [usable OR2x2_ASAP7_75t_SL] [list A fix_pool_nonzero B $reset_high Y fix_pool_take]
eco_add_cell fix_pool_keep  [usable NOR2x1_ASAP7_75t_SL] [list A fix_pool_nonzero B $reset_high Y fix_pool_hold]

for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register "u_config.credit_pool\[$bit\]"]
  set old  [pin_net $flop D]
  set qn   [pin_net $flop QN]
  eco_add_cell fix_pool_q_$bit [usable INVx1_ASAP7_75t_SL] [list A [$qn getName] Y fix_pool_q_$bit]
  eco_add_cell fix_pool_d_$bit [usable AO22x1_ASAP7_75t_SL] \
    [list A1 fix_pool_take A2 [$old getName] B1 fix_pool_hold B2 fix_pool_q_$bit Y fix_pool_d_$bit]
  eco_move_load [$flop getName] D [$old getName] fix_pool_d_$bit
  dict set ::eco_aims fix_pool_q_$bit [centre $flop]
  dict set ::eco_aims fix_pool_d_$bit [centre $flop]
}

set change [register u_config.pool_change]
set old    [pin_net $change D]
eco_add_cell fix_pool_change [usable AND2x2_ASAP7_75t_SL] [list A [$old getName] B fix_pool_nonzero Y fix_pool_change_d]
eco_move_load [$change getName] D [$old getName] fix_pool_change_d
dict set ::eco_aims fix_pool_change [centre $change]
