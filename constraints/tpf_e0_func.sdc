# Functional mode of level tpf_e0: the level's value set, then the mode's constraints, both from this folder.
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir tpf_e0_values.sdc]
source [file join $constraint_dir func.sdc]
