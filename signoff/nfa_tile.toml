include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile.json"

[files]
synth = "build/nfa_tile/synth/1_2_yosys.v"
odb = "build/nfa_tile/final/6_final.odb"
gds = "build/nfa_tile/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]
