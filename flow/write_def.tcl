read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "results/asap7/cistus/base/3_place.odb"}]
write_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "3_place.def"}]
