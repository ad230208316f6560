source flow/settings/common.tcl
read_db $::env(DUMP_DB)
write_def $build_dir/placed.def
