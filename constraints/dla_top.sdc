# Top flow constraints

# Drive the ports and derate the cells here only
# The hand-off timing views are written from dla_top_view.sdc, which leaves
# both out, because the chip applies its own drivers and derates to them.
source [file join [file dirname [info script]] dla_top_drivers.sdc]

source [file join [file dirname [info script]] dla_top_view.sdc]
