# Functional mode of level tpf_b0: the level's value set, then the mode's constraints, both from this folder.
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir tpf_b0_values.sdc]
source [file join $constraint_dir func.sdc]
