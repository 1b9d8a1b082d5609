source [file join [file dirname [info script]] views.tcl]

# one corner a session, since with several loaded every model gets the slow
# clock-to-output
set corner $::env(VIEWS_CORNER)
define_corners $corner
read_libraries $corner $::env(VIEWS_LIBS)
read_db $::env(VIEWS_ODB)
set wires [read_wires $corner $::env(VIEWS_SPEF)]

# The constraints carry no driving cell, because the model would count the
# clock port's driver into every arc.
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -corner $corner -library_name $::env(BFE_TOP)_$corner -cell_name $::env(BFE_TOP) $::env(VIEWS_LIB)
stamp_view $::env(VIEWS_LIB) "/*" "*/" [list \
  "timing model of $::env(BFE_TOP) at [string toupper $corner] in functional mode, written by flow/write_timing_model.tcl" \
  "from [file tail $::env(VIEWS_ODB)], wires: $wires, constraints: [file tail $::env(VIEWS_MODEL_SDC)]"]
