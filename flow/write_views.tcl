source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHEST_DB)

# NETLIST
# Taps and fillers carry no logic, so the netlist leaves them out, as the flow's final netlist does. It is flat,
# without supply pins, and matches the names in the SPEF.
write_verilog -remove_cells [find_physical_only_masters] $::env(CHEST_VIEWS)/chest.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(CHEST_VIEWS)/chest.lef
