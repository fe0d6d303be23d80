# A copy of a routed database with 5,000 more hold delay cells, about 81,600
# um2, which takes the hold share past 10% of cell area
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 5000} {incr i} {
    odb::dbInst_create $block $master u_covariance/hold[expr {900000 + $i}]
}
write_db $::env(DAMAGED)
