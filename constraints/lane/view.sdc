set ::lane_view 1
source constraints/lane/func.sdc
