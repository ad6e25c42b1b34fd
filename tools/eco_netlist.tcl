# ============================================================================
# eco_netlist.tcl
# Netlist change on a routed database, laypnr
# ============================================================================

# update_netlist keeps every cell whose signal the new netlist still has,
# proves the rest, and adds the gates of what changed near their pins.
update_netlist $::env(ECO_TARGET)
