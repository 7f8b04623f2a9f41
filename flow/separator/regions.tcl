# Register regions

# Take the regions out of the block and return them with their members, which
# are held where they stand.
proc set_regions_aside {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members {}
        foreach group [$region getGroups] {
            lappend members {*}[$group getInsts]
            odb::dbGroup_destroy $group
        }
        foreach inst $members {
            $inst setPlacementStatus FIRM
        }
        lappend regions [list [$region getName] [$region getRegionType] $boxes $members]
        odb::dbRegion_destroy $region
    }
    return $regions
}

# Put the regions back, with their members free to move again or not.
proc restore_regions {regions status} {
    set block [ord::get_db_block]
    foreach entry $regions {
        lassign $entry name kind boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $kind
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
            $inst setPlacementStatus $status
        }
    }
}
