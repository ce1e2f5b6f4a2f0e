include = "signoff/mtt.limits.toml"
name = "mtt"
design = "design.json"
patience = 4

[vars]
outline = "base"

[files]
synth = "build/mtt/synth/mtt.v"
odb = "build/mtt/$outline/6_final.odb"
gds = "build/mtt/$outline/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
