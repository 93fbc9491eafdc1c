# Parasitic extraction of a routed database for one corner, for the ECO stage
# EXTRACT_DB: routed database; EXTRACT_RULES: min, nom or max; EXTRACT_SPEF: the file written.
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
# The platform's cut resistances in ohms (its setRC gives kilohms), since the technology LEF gives none.
foreach {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RULES).calibre
write_spef $::env(EXTRACT_SPEF)
