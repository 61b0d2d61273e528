include = "signoff/nfa_cluster.limits.toml"
design = "designs/nfa_cluster.json"
patience = 4

[files]
synth = "build/nfa_cluster/synth/1_2_yosys.v"
odb = "build/nfa_cluster/final/6_final.odb"
gds = "build/nfa_cluster/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfa_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]
