read_db $::env(KVE_ROOT)/build/flow/$::env(KVE_LEVEL)/results/3_place.odb
write_def $::env(KVE_ROOT)/build/flow/$::env(KVE_LEVEL)/results/3_place.def
