# A spare group short of one inverter
read_db $::env(SPARE_DB)
set inst [[ord::get_db_block] findInst spare_00_inv_1_2]
set net [[$inst findITerm A] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(SPARE_BAD_DB)
