# The trunk's layers are set again, since each stage starts from the database.
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}
