# Netlist of a layout database for the equivalence check, without taps and
# without the ports named in REMOVE_PORTS
read_db $::env(DB_FILE)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      $port disconnect
      odb::dbBTerm_destroy $port
    }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
