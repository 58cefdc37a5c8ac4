# slv_tile pins, all on the north edge that faces the spine

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($micron)}]
set right [expr {[$die xMax] / double($micron)}]
set middle [expr {($left + $right) / 2}]

# The top's tree reaches every tile at the middle of its spine edge.
set_io_pin_constraint -pin_names [get_ports clk] -region top:[expr {$middle - 1}]-[expr {$middle + 1}]

# signal pins
set_io_pin_constraint -pin_names [concat [all_inputs -no_clocks] [all_outputs]] -region top:*
