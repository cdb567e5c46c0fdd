# A flit pin moved to the south edge, which must have no pins.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {flit_rx_valid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 80000 0 80048 48
