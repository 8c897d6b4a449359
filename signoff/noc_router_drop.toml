#==============================================================================
# noc_router_drop.toml  Router block sign-off after the netlist drop
#==============================================================================
include = "signoff/noc_router.limits.toml"
design  = "designs/noc_router.json"

name    = "noc_router_drop-${variant}"

# The flow variant that synthesis ran in, and the one that ran to final
# (base and base_baseline unless -D variant=... -D final=... is given)
[vars]
variant = "base"
final   = "base_baseline"

[files]
synth = "build/noc_router_drop/results/asap7/noc_router_drop/${variant}/1_2_yosys.v"
odb   = "build/noc_router_drop/results/asap7/noc_router_drop/${final}/6_final.odb"
gds   = "build/noc_router_drop/results/asap7/noc_router_drop/${final}/6_final.gds"

[[mode]]
name = "func"
sdc  = ["tests/cases/noc_router/sdc/func.sdc"]

[[mode]]
name = "slow"
sdc  = ["tests/cases/noc_router/sdc/slow.sdc"]

# The mesh buffers' banks and the reorder buffers' banks
[[macro]]
name  = "fakeram_256x64"
model = ["tests/cases/noc_router/models/fakeram_256x64.sv", "tests/cases/noc_router/models/sram_1rw_model.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tests/cases/noc_router/models/fakeram7_128x64.sv", "tests/cases/noc_router/models/sram_1rw_model.sv"]
