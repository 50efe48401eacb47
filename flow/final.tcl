# The placement guides have done their work once the layout is routed, and
# OpenROAD's placement check stops with an index error on the top's guides,
# so they leave the final database.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
