# Metal-only ECO, last step: the spliced DEF read into a database for the flow's final report and GDS
#   LEFS, DEF and OUT_ODB come from the environment

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_db $::env(OUT_ODB)
