# both levels flat at one corner: the tile's gates under each instance with the tile's own
# parasitics, since the tile's timing views are written in func mode alone
foreach name {HANDOFF_CORNER HANDOFF_SDC HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_TILE_NETLIST HANDOFF_TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  if {$name ne "HANDOFF_CORNER" && ![file readable $::env($name)]} {
    error "handoff: $name $::env($name) cannot be read"
  }
}
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)

# libraries of one corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# netlists and parasitics
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design oei_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == oei_tile" *] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  error "handoff: no oei_tile instance in $::env(HANDOFF_TOP_NETLIST)"
}
proc read_parasitics {tiles} {
  read_spef $::env(HANDOFF_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
  }
}
read_parasitics $tiles

# the port budgets count from the mean clock arrival of the extracted tree, and loads set after
# the parasitics are timed only once these are read again
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_parasitics $tiles
