# 60,000 unplaced buffers added, more than the limit on their own

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 60000} {incr i} {
  odb::dbInst_create $block $master case_buffer_$i
}
