# Abstract of the routed top for the chip: outline, pins and every routing layer blocked where it is used
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
