# Before the final database is written

# A net named like an instance cannot stand in a Verilog netlist. Run 9's
# clock-tree hook gave its gate buffers and their nets one name; the hook now
# names them apart, and such nets are renamed here.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 750 "Final: net $name renamed ${name}_net."
  }
}
