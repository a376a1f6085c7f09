# Link partition flow constraints

# Drive the ports and derate the cells here only
# The timing views are written from dla_link_view.sdc, which leaves both
# out, because the top applies its own drivers and derates to the views.
source [file join [file dirname [info script]] dla_link_drivers.sdc]

source [file join [file dirname [info script]] dla_link_view.sdc]
