source $::env(CISTUS_ROOT)/constraints/func.sdc

# Layout leaves scan_en free so that the shift paths get hold repair and the enable gets buffered.
unset_case_analysis [get_ports scan_en]
