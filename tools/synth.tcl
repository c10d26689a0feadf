# ============================================================================
# synth.tcl
# Synthesis of one level for gatesyn
# ============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR LIB_DIR THREADS [PAYLOAD_BANKS]
lassign $argv top out_dir lib_dir threads payload_banks

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT and RVT at the slow corner. Both are read so that the mapper takes RVT
# where there is slack and LVT on the grant loop, payload read and CRC
# cascade. SLVT stays out because the specification caps it at 25% of cells
# and later repair may need that share.
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $cell_libs

# Macros come last, since the first library gives the time unit.
if {$top eq "igb_port"} {
  set macros {fakeregfile_64x64}
} else {
  set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Every register must have a scan twin (SDFH) for the swap after the
# floorplan, so DFFHQx4, the falling-edge flops and latches are barred.
# Scan flops themselves come with the swap. The asynchronous DFFASRHQNx1
# stays free for the reset synchronizers, which are kept off the chains.
# The weak xp and x1p cells are barred as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set common_files [lsort [glob -nocomplain rtl/common/*.sv]]
set port_files   [lsort [glob -nocomplain rtl/port/*.sv]]
set top_files    [lsort [glob -nocomplain rtl/top/*.sv]]

if {$top eq "igb_port"} {
  set sources [concat $common_files $port_files]
} else {
  set sources [concat $common_files $port_files $top_files]
}

# Packages go first so that every unit sees them.
set packages [lsearch -all -inline $sources *_pkg.sv]
set sources  [concat $packages [lsearch -all -inline -not $sources *_pkg.sv]]

set read_options [list -top $top]
if {$top eq "igb_top"} {
  # The partition is a hardened block at the top. Its views come from its
  # own layout.
  lappend read_options -blackbox igb_port
  if {$payload_banks ne ""} {
    lappend read_options -parameter PAYLOAD_BANKS=$payload_banks
  }
}
read_rtl {*}$read_options {*}$sources

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and are neither merged nor dropped when
# constant or equal from reset, so that the RTL check of the sign-off
# can pair them. The cost is a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# Instantiated clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results
report_results            > $out_dir/$top.results.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
report_cell_usage         > $out_dir/$top.cells.rpt

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Macros and black boxes are counted apart from standard cells. Registers
# are the flip-flops of every kind, and the threshold is the cell suffix.
set totals [dict create cells 0 area 0.0 registers 0 macros 0]
set by_vt  [dict create R {0 0.0} L {0 0.0} SL {0 0.0}]
set usage  [open $out_dir/$top.cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {$cell in $macros || $cell eq "igb_port"} {
    dict incr totals macros $count
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    continue
  }
  dict incr totals cells $count
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    dict incr totals registers $count
  }
  lassign [dict get $by_vt $vt] vt_count vt_area
  dict set by_vt $vt [list [expr {$vt_count + $count}] [expr {$vt_area + $area}]]
}
close $usage

set counts [open $out_dir/$top.counts.rpt w]
puts $counts "# Generated by tools/synth.tcl from $top.cells.rpt"
puts $counts [format "%-12s %10s %12s" item count area_um2]
puts $counts [format "%-12s %10d %12.2f" cells [dict get $totals cells] [dict get $totals area]]
puts $counts [format "%-12s %10d" registers [dict get $totals registers]]
puts $counts [format "%-12s %10d" macros [dict get $totals macros]]
dict for {vt figures} $by_vt {
  lassign $figures vt_count vt_area
  puts $counts [format "%-12s %10d %12.2f" "vt_$vt" $vt_count $vt_area]
}
close $counts
