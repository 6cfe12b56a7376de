# the modes of releases 1.0 and 1.1 and of the tall derivative, with the core clock at 941 ps
[[mode]]
name = "func"
sdc = ["constraints/sdm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_slice.shift.sdc"]
