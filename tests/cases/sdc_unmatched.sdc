# Functional constraints with an exception that names a port the design lacks

source constraints/scg_func.sdc

# Ingress sideband that the interface does not have
set_false_path -from [get_ports s_axis_tid]
