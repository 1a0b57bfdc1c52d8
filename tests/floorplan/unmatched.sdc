# Functional constraints with one exception that names a port the design does not have
source constraints/ocu_func.sdc
set_false_path -from [get_ports no_such_port]
