source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set prefix $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $prefix.lef

# NETLISTS
write_verilog -include_pwr_gnd $prefix.pg.v
write_verilog -remove_cells [find_physical_only_masters] $prefix.v
