read_db results/asap7/cistus/base/3_place.odb
write_def 3_place.def
