# ============================================================================
# placement_dump.tcl
# Writes instance and macro boxes of a database
# ============================================================================

# Usage: DUMP_ODB=placed.odb DUMP_OUT=cells.tsv openroad -no_init -exit placement_dump.tcl
read_db $::env(DUMP_ODB)

set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

set die [$block getDieArea]
puts $out "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out "[$inst getName]\t[$master getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

close $out
