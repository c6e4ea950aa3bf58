source flow/stage.tcl
set stage $::env(EXTRACT_STAGE)
set clock_tree_built 1
open_stage $stage {ss} placement

# PARASITICS
# One set of extraction rules serves every corner of the kit.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
