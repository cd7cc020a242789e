source flow/settings/synthesis.tcl

# the wrap test keeps its own border, and the window's own hits keep their names, so that the patch ends at
# the window module's pins
lappend kept_modules wrap_window
lappend kept_nets {u_back/u_tracker/u_window/near*}
