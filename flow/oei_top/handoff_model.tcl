foreach name {HANDOFF_MODE HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff model: $name is not set"
  }
}
source [file dirname [info script]]/handoff_flat.tcl
set mode $::env(HANDOFF_MODE)

# the tool's own first line gives way to the generator's, since the view is committed
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name oei_top_${mode}_$corner -cell_name oei_top $lib.raw
set in [open $lib.raw]
gets $in first
set text [read $in]
close $in
if {![string match {/\*generated-by*} [string map {{ } {}} $first]]} {
  error "handoff model: unexpected first line in $lib.raw: $first"
}
set out [open $lib w]
puts $out "/* oei_top, $mode mode at $tag: written by flow/oei_top/handoff_model.tcl (make handoff) */"
puts -nonewline $out $text
close $out
file delete $lib.raw
