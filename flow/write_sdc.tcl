source [file join [file dirname [info script]] views.tcl]

proc sourced_files { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set files {}
  foreach {line file} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    lappend files $file {*}[sourced_files $file]
  }
  return $files
}

# both corners loaded, so that the reference register is the one nearest the
# mean clock arrival at either
define_corners slow fast
read_libraries slow $::env(VIEWS_SLOW_LIBS)
read_libraries fast $::env(VIEWS_FAST_LIBS)
read_db $::env(VIEWS_ODB)
set wires [lsort -unique [list [read_wires slow $::env(VIEWS_SLOW_SPEF)] [read_wires fast $::env(VIEWS_FAST_SPEF)]]]

set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
set mode_sdc $::env(VIEWS_MODE_SDC)
source $mode_sdc
write_sdc -no_timestamp $::env(VIEWS_SDC)

set note [list \
  "constraints of $::env(BFE_TOP) in mode [file rootname [file tail $mode_sdc]], flattened by flow/write_sdc.tcl on [file tail $::env(VIEWS_ODB)]" \
  "wires: [join $wires {, }]" \
  "from $mode_sdc and the files that it sources:"]
foreach file [sourced_files $mode_sdc] {
  lappend note "  $file"
}
lappend note \
  "The port delays of the sign-off SDC procedures are resolved: each names the register clock pin" \
  "nearest the mean clock arrival as its -reference_pin, or the clock alone before the tree."
stamp_view $::env(VIEWS_SDC) "#" "" $note
