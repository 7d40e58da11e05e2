# Flow constraints with one query that finds nothing

source [file join [file dirname [info script]] .. .. constraints flow.sdc]

# Cut a path from a port that the design does not have
set_false_path -from [get_ports mreq_ready]
