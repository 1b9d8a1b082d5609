source [file join [file dirname [info script]] views.tcl]

read_db $::env(VIEWS_ODB)

# every layer in use is closed over the whole die, so that the chip reaches
# the block only at its pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
stamp_view $::env(VIEWS_LEF) "#" "" [list \
  "abstract of $::env(BFE_TOP), written by flow/write_views.tcl from [file tail $::env(VIEWS_ODB)]"]
