source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHEST_DB)

# NETLIST
# Taps and fillers carry no logic, so the netlist leaves them out, as the flow's final netlist does. It is flat,
# without supply pins, and matches the names in the SPEF.
write_verilog -remove_cells [find_physical_only_masters] $::env(CHEST_VIEWS)/chest.v

# SUPPLY PINS
# The grid's supply pins are only the ends of the M9 straps at the die edge, while the SoC's bumps land on the straps
# inside the block. Each M9 strap joins its net's pin for the abstract, and the database is not written back.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set straps 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ne "M9"} continue
      odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr straps
    }
  }
  if {!$straps} {
    utl::error FLW 903 "$net_name has no M9 strap for the abstract's supply pin"
  }
  utl::info FLW 904 "$net_name pin: $straps M9 straps"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(CHEST_VIEWS)/chest.lef
