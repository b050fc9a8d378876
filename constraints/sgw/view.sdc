set ::block_view 1
source constraints/sgw/func.sdc
