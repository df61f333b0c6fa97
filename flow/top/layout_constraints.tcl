# Top layout-only constraints

# Leave the scan enable's own paths untimed while the layout is built
# The layout times scan_en free, so that shift and capture paths are both repaired in one session.
# Sign-off holds scan_en constant in both modes and never times its paths to the scan flops, so here
# they would only pull repair toward a budget that no mode asks for. Its slew and load stay repaired.
set_false_path -from [get_ports scan_en]

# Hold the top to its share of each boundary path of the partitions
source flow/top/partition_shares.tcl
