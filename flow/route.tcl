# The trunk's layers are set again, since each stage starts from the database.
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}

# M6 ADJUSTMENT
# Over the two root memories M6 is the only horizontal layer, since their
# obstruction covers M1 to M4 and M5 and M7 run north and south. Every net
# between the engines' sides crosses there, and at the platform's 0.25 the
# crossings near the south edge overflowed M6 by one track at the roots' edges.
# At 0.20 the layout of the two-stage requantizer still overflowed 19 M6
# edges there. M6 is about a third used and has no pin to reach over the
# roots, so it keeps a tenth of its tracks back.
set_global_routing_layer_adjustment M6 0.10
