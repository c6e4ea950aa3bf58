# Writes the abstract of the final layout as release 1.0 did, with obstructions drawn from the shapes
# on every layer.
read_db $::env(FLOW_BUILD)/$::env(HANDOFF_STAGE).odb
write_abstract_lef $::env(HANDOFF_LEF)
