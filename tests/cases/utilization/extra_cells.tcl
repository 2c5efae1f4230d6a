# expect FAIL utilization
# Unplaced buffers are added until they take a tenth of the core.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.10 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_$index
}
