# Fault: one spare cell removed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        break
    }
}
