source $::env(CISTUS_ROOT)/flow/flow.sdc

# OUTPUT EDGES
# In this floorplan the correction buffer can stand 120 um from the correction
# pins, and nothing else bounds the edges there: 232 ps at cor_data[0] in the
# first build of dataflow-5, against 34 ps in release 1.1. Layout holds every
# output to 60 ps at its pin. Sign-off's constraints are unchanged.
set_max_transition 60 [all_outputs]
