source flow/handoff_load.tcl
read_def $::env(HANDOFF_DEF)

write_abstract_lef $::env(HANDOFF_WORK)/${design}_abstract.lef
