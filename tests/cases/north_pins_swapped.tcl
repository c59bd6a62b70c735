# A bad layout for the checker: upd_valid and upd_ready trade places on the
# north edge, which breaks the west-to-east order.
# expect: pins
set block [::flow::block]
set a [lindex [[$block findBTerm upd_valid] getBPins] 0]
set b [lindex [[$block findBTerm upd_ready] getBPins] 0]
set box_a [lindex [$a getBoxes] 0]
set box_b [lindex [$b getBoxes] 0]
set ra [list [[$box_a getTechLayer] getName] [$box_a xMin] [$box_a yMin] [$box_a xMax] [$box_a yMax]]
set rb [list [[$box_b getTechLayer] getName] [$box_b xMin] [$box_b yMin] [$box_b xMax] [$box_b yMax]]
odb::dbBox_destroy $box_a
odb::dbBox_destroy $box_b
set tech [[ord::get_db] getTech]
odb::dbBox_create $a [$tech findLayer [lindex $rb 0]] {*}[lrange $rb 1 end]
odb::dbBox_create $b [$tech findLayer [lindex $ra 0]] {*}[lrange $ra 1 end]
