foreach name {HANDOFF_LEF HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff read: $name is not set"
  }
}

# the views as a chip's session reads them, with the kit's technology alone
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster oei_top]
if {$master eq "NULL"} {
  error "handoff read: no macro oei_top in $::env(HANDOFF_LEF)"
}
puts "abstract: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"

# one library a session, since a second cell of the same name would be read as its other corner
set lib $::env(HANDOFF_LIB)
read_liberty $lib
set library [file rootname [file tail $lib]]
set cells [get_lib_cells -quiet $library/oei_top]
if {[llength $cells] != 1} {
  error "handoff read: no cell oei_top in library $library of $lib"
}
puts "$library: [llength [get_lib_pins -of_objects $cells]] pins"
