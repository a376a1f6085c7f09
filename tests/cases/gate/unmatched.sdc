# Gate self-test: a constraint that matches nothing
source constraints/dla_link.sdc
set_false_path -from [get_ports lane_marker_in]
