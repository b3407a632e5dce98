# Parasitics of the routed database of wme for the timing ECO, one SPEF for
# each corner. It runs in a session of its own and writes no database, since
# the extraction rewrites the wires in memory in a form that the detailed
# router can misread (see eco.tcl).

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
read_db $::env(FINAL_DIR)/wme.odb

# Each extraction replaces the last, so every corner is written out.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
  write_spef $out_dir/wme_$corner.spef
  puts "eco: extracted $corner"
}
