# The packaged constraints are the committed text with the sign-off helper's words replaced by
# what the helper returned in this session. The timer's write_sdc was tried and left out the
# derate of one of the two SRAM cells, and it drops every comment, so it is not used.
foreach name {HANDOFF_MODE HANDOFF_SDC_SOURCE HANDOFF_SDC_SHA256 HANDOFF_SDC HANDOFF_SDC_MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff sdc: $name is not set"
  }
}
source [file dirname [info script]]/handoff_block.tcl
set mode $::env(HANDOFF_MODE)
set committed $::env(HANDOFF_SDC_SOURCE)
set model $::env(HANDOFF_SDC_MODEL)
set in [open $committed]
set text [read $in]
close $in

# The model's constraints have no driving cell, which moves the clock's arrival, so the helper is
# asked again without them rather than its figures taken from the full constraints.
set read_file $committed
if {$model} {
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^[ \t]*set_driving_cell} $line]} {
      lappend kept $line
    }
  }
  set text [join $kept \n]
  set read_file $::env(HANDOFF_SDC).read
  set out [open $read_file w]
  puts -nonewline $out $text
  close $out
}

# committed constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $read_file
set_propagated_clock [all_clocks]

# the helper is sourced once, by its install path; once the tree is built it propagates every
# clock defined so far, which the packaged file must then do itself
set helper {^[ \t]*source[ \t]+(\S*sdc\.tcl)[ \t]*\n}
if {[regexp -all -line -- {^[ \t]*source[ \t]} $text] != 1 || ![regexp -lineanchor -- $helper $text]} {
  error "handoff sdc: $committed does not source the helper exactly once"
}
regsub -lineanchor -- $helper $text "# the block's clock tree is built\nset_propagated_clock \[all_clocks\]\n" text

# budgets against a register nearest the mean arrival
set captured {}
foreach {line variable clock} [regexp -all -inline -line -- {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text] {
  lappend captured $variable
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "handoff sdc: at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [get_full_name [lindex $words 3]]
  if {[string first "/" $pin] < 0 || [string first "/" $pin] != [string last "/" $pin]} {
    error "handoff sdc: the reference pin $pin of $clock is not on a register of the top"
  }
  set reference "-clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]"
  set mean [format %.3f [mean_clock_arrival $clock]]
  set text [string map [list $line "# $clock budgets count from $pin, the register nearest its mean arrival of $mean ps"] $text]
  set text [string map [list "{*}\$$variable" $reference] $text]
}

# the core period as this session read it, since the package does not see the grade's environment
set period_block {set core_period 1111
if {[info exists ::env(OEI_CORE_PERIOD)]} {
  set core_period $::env(OEI_CORE_PERIOD)
}
}
if {[string first $period_block $text] < 0} {
  error "handoff sdc: $committed does not set the core period as expected"
}
set text [string map [list $period_block "set core_period $::core_period\n"] $text]
set text [string map [list "# the core clock's period, which a grade's configuration may give in OEI_CORE_PERIOD" \
  "# the core clock's period"] $text]

# mean arrival in the reset bounds
set pattern {if \{\[catch \{mean_clock_arrival (\w+)\} (\w+)\]\} \{\n[ \t]*set \2 \[mean_clock_arrival \1 \w+\]\n\}\n}
foreach {block clock variable} [regexp -all -inline -- $pattern $text] {
  lappend captured $variable
  set mean [set ::$variable]
  set text [string map [list $block ""] $text]
  foreach {term addend} [regexp -all -inline -- "\\\[expr \\{\\\$$variable \\+ (\[0-9.\]+|\\\$\\w+)\\}\\\]" $text] {
    if {[string index $addend 0] eq "\$"} {
      set addend [set ::[string range $addend 1 end]]
    }
    set text [string map [list $term [format %.3f [expr {$mean + $addend}]]] $text]
  }
}

# the committed note on several corners does not hold for a file of one corner
set text [string map [list "; with\n# several corners loaded the slow one's is taken" ", here that of the $corner corner"] $text]

foreach word {at_mean_arrival mean_clock_arrival sdc.tcl /opt/ "{*}"} {
  if {[string first $word $text] >= 0} {
    error "handoff sdc: '$word' is left in the constraints of $committed"
  }
}
if {[regexp -line -- {^[ \t]*source[ \t]} $text]} {
  error "handoff sdc: a source command is left in the constraints of $committed"
}
foreach variable $captured {
  if {[regexp -- "\\\$$variable\\M" $text]} {
    error "handoff sdc: \$$variable is left in the constraints of $committed"
  }
}

set origin "from $committed (sha256 $::env(HANDOFF_SDC_SHA256)) at the $corner corner, times in ps and loads in fF"
set title [expr {$model ? "$mode mode without set_driving_cell" : "$mode mode"}]
set out [open $::env(HANDOFF_SDC) w]
puts $out "# oei_top $title: written by flow/oei_top/handoff_sdc.tcl (make handoff) $origin"
puts -nonewline $out $text
close $out
if {$model} {
  file delete $read_file
}
puts "handoff sdc: $title at $corner written to $::env(HANDOFF_SDC)"
