# Parasitics for the ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
read_db $::env(FINAL_DIR)/wme.odb

# Extract one SPEF for each corner. This session writes no database, since
# extraction rewrites the wires in memory in a form that the detailed router
# can misread.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
  write_spef $out_dir/wme_$corner.spef
  puts "eco: extracted $corner"
}
