# ============================================================================
# all_register_reference.sdc : top budgets against every register's mean
# ============================================================================
# Bad input of the flat timing check. Without the reference command the top's
# SDC falls back to at_mean_arrival, which here averages the slices'
# registers too. The check must reject it.
unset -nocomplain ::top_port_reference
source constraints/sdg_top.sdc
